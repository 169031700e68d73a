// Splitter input register with the hold-off after the core reset
module input_stage (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          win_valid,
  input  logic [1023:0] win_data,
  input  logic [63:0]   win_meta,
  output logic          packet_valid,
  output logic [1023:0] packet_window,
  output logic [63:0]   packet_meta
);

  // The synchronized reset ends at the second edge after rst_n rises. Six more
  // edges of hold-off make the ninth edge the first to take win_valid, well
  // after every tile's own reset synchronizer has released.
  localparam logic [2:0] HOLD_OFF_CYCLES = 3'd6;

  logic [2:0] hold_off_count;
  logic       accepting;

  assign accepting = hold_off_count == HOLD_OFF_CYCLES;

  // Hold-off counter
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_off_count <= 3'd0;
    end else if (!accepting) begin
      hold_off_count <= hold_off_count + 3'd1;
    end
  end

  // Input register
  // win_valid is captured raw, as the data are, and the hold-off is applied
  // after the register, so that no gate stands between the pin and the flop.
  logic valid_sampled;
  logic accept_sampled;

  always_ff @(posedge clk) begin
    valid_sampled <= win_valid;
    packet_window <= win_data;
    packet_meta   <= win_meta;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_sampled <= 1'b0;
    end else begin
      accept_sampled <= accepting;
    end
  end

  assign packet_valid = valid_sampled && accept_sampled;

endmodule
