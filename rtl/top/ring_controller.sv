// Top ring node with START_STATE, START_OFFSET and the counter reads and
// writes, followed by the ring's return register
module ring_controller (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_rst,
  input  logic        ring_rst,
  input  logic        core_rst_ring,
  input  logic        ring_rst_core,
  input  logic [1:0]  ring_in_ctl,
  input  logic [31:0] ring_in_data,
  output logic [1:0]  chain_out_ctl,
  output logic [31:0] chain_out_data,
  input  logic [1:0]  chain_in_ctl,
  input  logic [31:0] chain_in_data,
  output logic [1:0]  ring_out_ctl,
  output logic [31:0] ring_out_data,
  output logic [7:0]  start_state,
  output logic [4:0]  start_offset,
  output logic        counter_read,
  output logic        counter_write,
  output logic [3:0]  counter_select,
  output logic [31:0] counter_write_data,
  input  logic [31:0] counter_data
);

  logic [15:0] header_address;
  logic [4:0]  held_address;
  logic        held_write;
  logic        write_strobe;
  logic        core_request;
  logic        start_address;
  logic        counter_address;
  logic [31:0] held_value;
  logic [31:0] core_read_data;

  // Address map
  assign start_address   = header_address[15:1] == 15'd0;
  assign counter_address = header_address[15:4] == 12'h001 && header_address[3:0] < 4'd12;

  ring_node #(
    .ADDRESS_BITS(5),
    .RESTART_RULE(1'b0)
  ) u_node (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .ring_rst_core  (ring_rst_core),
    .ring_in_ctl    (ring_in_ctl),
    .ring_in_data   (ring_in_data),
    .ring_out_ctl   (chain_out_ctl),
    .ring_out_data  (chain_out_data),
    .header_address (header_address),
    .local_readable (1'b0),
    .local_writable (1'b0),
    .core_readable  (start_address || counter_address),
    .core_writable  (start_address || counter_address),
    .restart_guarded(1'b0),
    .restart_release(1'b0),
    .local_read_data(32'd0),
    .write_strobe   (write_strobe),
    .held_address   (held_address),
    .held_write     (held_write),
    .core_request   (core_request),
    .core_read_data (core_read_data)
  );

  // Held write value
  always_ff @(posedge ring_clk) begin
    if (write_strobe) begin
      held_value <= ring_in_data;
    end
  end

  // Start registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_state  <= 8'd0;
      start_offset <= 5'd0;
    end else if (core_request && held_write && !held_address[4]) begin
      if (held_address[0]) begin
        start_offset <= held_value[4:0];
      end else begin
        start_state <= held_value[7:0];
      end
    end
  end

  // Counter access
  assign counter_read       = core_request && !held_write && held_address[4];
  assign counter_write      = core_request && held_write && held_address[4];
  assign counter_select     = held_address[3:0];
  assign counter_write_data = held_value;

  // Core-domain reads

  always_comb begin
    if (held_address[4]) begin
      core_read_data = counter_data;
    end else if (held_address[0]) begin
      core_read_data = {27'd0, start_offset};
    end else begin
      core_read_data = {24'd0, start_state};
    end
  end

  // Return register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_ctl <= 2'd0;
    end else begin
      ring_out_ctl <= chain_in_ctl;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= chain_in_data;
  end

endmodule
