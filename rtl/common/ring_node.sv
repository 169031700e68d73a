// Register ring node, used by the top and by every tile. It registers every
// ring word once, decrements the hop count of headers that pass, and executes
// a header that reaches it with hop count 0 and status 0, writing its status.
// Registers of the core domain are reached by a posted transfer: the node holds
// the address, flips a request toggle that the core side synchronizes, and takes
// no other core-domain command until the acknowledge toggle has come back.
module ring_node #(
  parameter int ADDRESS_BITS = 8,
  parameter bit RESTART_RULE = 1'b1
) (
  input  logic                    clk,
  input  logic                    ring_clk,
  input  logic                    core_rst,
  input  logic                    ring_rst,
  input  logic                    core_rst_ring,
  input  logic                    ring_rst_core,
  input  logic [1:0]              ring_in_ctl,
  input  logic [31:0]             ring_in_data,
  output logic [1:0]              ring_out_ctl,
  output logic [31:0]             ring_out_data,
  output logic [15:0]             header_address,
  input  logic                    local_readable,
  input  logic                    local_writable,
  input  logic                    core_readable,
  input  logic                    core_writable,
  input  logic                    restart_guarded,
  input  logic                    restart_release,
  input  logic [31:0]             local_read_data,
  output logic                    write_strobe,
  output logic [ADDRESS_BITS-1:0] held_address,
  output logic                    held_write,
  output logic                    core_request,
  input  logic [31:0]             core_read_data
);

  localparam logic [1:0] CTL_HEADER = 2'd1;
  localparam logic [1:0] CTL_DATA   = 2'd2;

  localparam logic [3:0] OPERATION_NONE  = 4'd0;
  localparam logic [3:0] OPERATION_WRITE = 4'd1;
  localparam logic [3:0] OPERATION_READ  = 4'd2;
  localparam logic [3:0] OPERATION_FETCH = 4'd3;

  localparam logic [3:0] STATUS_DONE    = 4'd1;
  localparam logic [3:0] STATUS_BUSY    = 4'd2;
  localparam logic [3:0] STATUS_RESET   = 4'd3;
  localparam logic [3:0] STATUS_RESTART = 4'd4;
  localparam logic [3:0] STATUS_BAD     = 4'd5;

  // Header fields
  logic [3:0] operation;
  logic [3:0] hop_count;
  logic [3:0] header_status;
  logic       is_header;
  logic       is_data;
  logic       execute;
  logic       forward;

  assign operation      = ring_in_data[31:28];
  assign hop_count      = ring_in_data[27:24];
  assign header_status  = ring_in_data[23:20];
  assign header_address = ring_in_data[15:0];

  assign is_header = ring_in_ctl == CTL_HEADER;
  assign is_data   = ring_in_ctl == CTL_DATA;
  assign execute   = is_header && hop_count == 4'd0 && header_status == 4'd0;
  assign forward   = is_header && hop_count != 4'd0;

  // Ring-side state
  logic        outstanding;
  logic        request_toggle;
  logic        ack_synced;
  logic        ack_delayed;
  logic        error;
  logic        restart;
  logic        write_armed;
  logic        write_to_core;
  logic        fetch_armed;
  logic        fetch_returns_data;
  logic [31:0] read_data;
  logic        ring_clear;

  // Core-side state
  logic        core_clear;
  logic        request_synced;
  logic        request_seen;
  logic        ack_pending;
  logic        ack_toggle;
  logic [31:0] core_read_capture;

  // Command status
  logic [3:0] status;

  always_comb begin
    case (operation)
      OPERATION_NONE: begin
        status = STATUS_DONE;
      end
      OPERATION_WRITE: begin
        if (!(local_writable || core_writable)) begin
          status = STATUS_BAD;
        end else if (restart && restart_guarded && !restart_release) begin
          status = STATUS_RESTART;
        end else if (core_writable && core_rst_ring) begin
          status = STATUS_RESET;
        end else if (outstanding) begin
          status = STATUS_BUSY;
        end else begin
          status = STATUS_DONE;
        end
      end
      OPERATION_READ: begin
        if (!(local_readable || core_readable)) begin
          status = STATUS_BAD;
        end else if (core_readable && core_rst_ring) begin
          status = STATUS_RESET;
        end else if (core_readable && outstanding) begin
          status = STATUS_BUSY;
        end else begin
          status = STATUS_DONE;
        end
      end
      OPERATION_FETCH: begin
        if (error) begin
          status = STATUS_RESET;
        end else if (outstanding && !held_write) begin
          status = STATUS_BUSY;
        end else begin
          status = STATUS_DONE;
        end
      end
      default: begin
        status = STATUS_BAD;
      end
    endcase
  end

  // Command outcome
  logic accept_write;
  logic accept_core_read;
  logic accept_local_read;
  logic accept_fetch;
  logic launch_write;
  logic lose_write;
  logic launch;
  logic complete;
  logic abandon;

  assign accept_write      = execute && operation == OPERATION_WRITE && status == STATUS_DONE;
  assign accept_core_read  = execute && operation == OPERATION_READ && status == STATUS_DONE && core_readable;
  assign accept_local_read = execute && operation == OPERATION_READ && status == STATUS_DONE && !core_readable;
  assign accept_fetch      = execute && operation == OPERATION_FETCH;

  // A write to the core domain starts on its data word. If the core reset
  // arrived in between, the write is lost and reported like an abandoned one.
  assign write_strobe = write_armed && is_data;
  assign launch_write = write_strobe && write_to_core && !core_rst_ring;
  assign lose_write   = write_strobe && write_to_core && core_rst_ring;
  assign launch       = launch_write || accept_core_read;

  assign complete = outstanding && ack_delayed == request_toggle && !core_rst_ring;
  assign abandon  = outstanding && core_rst_ring;

  // Outgoing word
  logic [31:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (execute) begin
      next_data[23:20] = status;
    end
    if (forward) begin
      next_data[27:24] = hop_count - 4'd1;
    end
    if (fetch_armed && is_data) begin
      next_data = fetch_returns_data ? read_data : 32'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

  // Ring-side control
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_ctl       <= 2'd0;
      write_armed        <= 1'b0;
      write_to_core      <= 1'b0;
      fetch_armed        <= 1'b0;
      fetch_returns_data <= 1'b0;
    end else begin
      ring_out_ctl       <= ring_in_ctl;
      write_armed        <= accept_write;
      write_to_core      <= core_writable;
      fetch_armed        <= accept_fetch;
      fetch_returns_data <= status == STATUS_DONE;
    end
  end

  // Restart rule
  if (RESTART_RULE) begin : g_restart
    logic refuse_guarded;

    assign refuse_guarded = execute && operation == OPERATION_WRITE && restart_guarded
                            && (status == STATUS_BUSY || status == STATUS_RESTART);

    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        restart <= 1'b0;
      end else if (refuse_guarded) begin
        restart <= 1'b1;
      end else if (accept_write && restart_release) begin
        restart <= 1'b0;
      end
    end
  end else begin : g_no_restart
    assign restart = 1'b0;
  end

  // Transfer state
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_rst_ring) begin
      outstanding    <= 1'b0;
      request_toggle <= 1'b0;
    end else if (launch) begin
      outstanding    <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (complete) begin
      outstanding    <= 1'b0;
    end
  end

  // Sticky error
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      error <= 1'b0;
    end else if (abandon || lose_write) begin
      error <= 1'b1;
    end else if (accept_fetch) begin
      error <= 1'b0;
    end
  end

  // Held command
  always_ff @(posedge ring_clk) begin
    if (accept_write || accept_core_read) begin
      held_address <= header_address[ADDRESS_BITS-1:0];
      held_write   <= operation == OPERATION_WRITE;
    end
  end

  // Read data for FETCH
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_data <= 32'd0;
    end else if (accept_local_read) begin
      read_data <= local_read_data;
    end else if (complete && !held_write) begin
      read_data <= core_read_capture;
    end
  end

  // Acknowledge crossing
  assign ring_clear = ring_rst || core_rst_ring;

  synchronizer u_ack_sync (
    .clk  (ring_clk),
    .clear(ring_clear),
    .d    (ack_toggle),
    .q    (ack_synced)
  );

  // The acknowledge passes one flop more than the core reset on its way in.
  // A core reset clears the acknowledge flop, and even with an extra edge of
  // metastability in the reset synchronizer that change must never be taken
  // for a real acknowledge before the node has seen the reset.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      ack_delayed <= 1'b0;
    end else begin
      ack_delayed <= ack_synced;
    end
  end

  // Request crossing
  assign core_clear = core_rst || ring_rst_core;

  synchronizer u_request_sync (
    .clk  (clk),
    .clear(core_clear),
    .d    (request_toggle),
    .q    (request_synced)
  );

  // Core-side execution. The acknowledge follows core_request by two edges,
  // because a tile commit writes its entry over those two edges.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      request_seen <= 1'b0;
      core_request <= 1'b0;
      ack_pending  <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_synced;
      core_request <= request_synced != request_seen;
      ack_pending  <= core_request;
      if (ack_pending) begin
        ack_toggle <= request_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_request && !held_write) begin
      core_read_capture <= core_read_data;
    end
  end

endmodule
