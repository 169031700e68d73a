// Header parser top: input stage, eight parse stage tiles, result aligner,
// exception counters and ring controller
module parser (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [76:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [76:0]   scan_out,
  input  logic          win_valid,
  input  logic [1023:0] win_data,
  input  logic [63:0]   win_meta,
  output logic          res_valid,
  output logic [127:0]  res_vector,
  output logic [63:0]   res_meta,
  input  logic [1:0]    ring_in_ctl,
  input  logic [31:0]   ring_in_data,
  output logic [1:0]    ring_out_ctl,
  output logic [31:0]   ring_out_data
);

  localparam int STAGES = 8;

  // Resets
  logic core_rst;
  logic ring_rst;
  logic core_rst_ring;
  logic ring_rst_core;

  domain_resets u_resets (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .core_rst     (core_rst),
    .ring_rst     (ring_rst),
    .core_rst_ring(core_rst_ring),
    .ring_rst_core(ring_rst_core)
  );

  // Stage chain, index k is the input of tile k
  logic          stage_valid  [STAGES];
  logic [1023:0] stage_window [STAGES];
  logic [63:0]   stage_meta   [STAGES];
  logic [7:0]    stage_state  [STAGES];
  logic [4:0]    stage_offset [STAGES];
  logic [8:0]    stage_pos    [STAGES];
  logic          stage_done   [STAGES];

  logic [1:0]    chain_ctl  [STAGES+1];
  logic [31:0]   chain_data [STAGES+1];

  logic [127:0]  stage_result;
  logic [7:0]    stage_miss;
  logic          last_valid;
  logic [63:0]   last_meta;
  logic          last_done;

  logic [7:0]    start_state;
  logic [4:0]    start_offset;
  logic [5:0]    count_increment;
  logic          counter_read;
  logic          counter_write;
  logic [3:0]    counter_select;
  logic [31:0]   counter_write_data;
  logic [31:0]   counter_data;

  // Input stage
  input_stage u_input (
    .clk          (clk),
    .core_rst     (core_rst),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_meta     (win_meta),
    .packet_valid (stage_valid[0]),
    .packet_window(stage_window[0]),
    .packet_meta  (stage_meta[0])
  );

  assign stage_state[0]  = start_state;
  assign stage_offset[0] = start_offset;
  assign stage_pos[0]    = 9'd0;
  assign stage_done[0]   = 1'b0;

  // Tiles 0 to 6 feed the next tile
  // verilator lint_off PINCONNECTEMPTY
  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_stage
    parse_stage u_stage (
      .clk          (clk),
      .ring_clk     (ring_clk),
      .rst_n        (rst_n),
      .ring_rst_n   (ring_rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[9*stage +: 9]),
      .scan_out     (scan_out[9*stage +: 9]),
      .in_valid     (stage_valid[stage]),
      .in_window    (stage_window[stage]),
      .in_meta      (stage_meta[stage]),
      .in_state     (stage_state[stage]),
      .in_offset    (stage_offset[stage]),
      .in_pos       (stage_pos[stage]),
      .in_done      (stage_done[stage]),
      .out_valid    (stage_valid[stage+1]),
      .out_window   (stage_window[stage+1]),
      .out_meta     (stage_meta[stage+1]),
      .out_state    (stage_state[stage+1]),
      .out_offset   (stage_offset[stage+1]),
      .out_pos      (stage_pos[stage+1]),
      .out_done     (stage_done[stage+1]),
      .result_valid (),
      .result       (stage_result[16*stage +: 16]),
      .result_miss  (stage_miss[stage]),
      .ring_in_ctl  (chain_ctl[stage]),
      .ring_in_data (chain_data[stage]),
      .ring_out_ctl (chain_ctl[stage+1]),
      .ring_out_data(chain_data[stage+1])
    );
  end

  // Tile 7 returns only valid, metadata and done to the aligner. The other
  // stage outputs and every result_valid are left open: each stage result is
  // already zero without a packet, and the aligner takes the packet's valid
  // from tile 7.
  parse_stage u_last_stage (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9*(STAGES-1) +: 9]),
    .scan_out     (scan_out[9*(STAGES-1) +: 9]),
    .in_valid     (stage_valid[STAGES-1]),
    .in_window    (stage_window[STAGES-1]),
    .in_meta      (stage_meta[STAGES-1]),
    .in_state     (stage_state[STAGES-1]),
    .in_offset    (stage_offset[STAGES-1]),
    .in_pos       (stage_pos[STAGES-1]),
    .in_done      (stage_done[STAGES-1]),
    .out_valid    (last_valid),
    .out_window   (),
    .out_meta     (last_meta),
    .out_state    (),
    .out_offset   (),
    .out_pos      (),
    .out_done     (last_done),
    .result_valid (),
    .result       (stage_result[16*(STAGES-1) +: 16]),
    .result_miss  (stage_miss[STAGES-1]),
    .ring_in_ctl  (chain_ctl[STAGES-1]),
    .ring_in_data (chain_data[STAGES-1]),
    .ring_out_ctl (chain_ctl[STAGES]),
    .ring_out_data(chain_data[STAGES])
  );
  // verilator lint_on PINCONNECTEMPTY

  // Top scan chains exist only after scan insertion
  assign scan_out[76:72] = 5'd0;

  // Result path
  result_aligner u_aligner (
    .clk            (clk),
    .core_rst       (core_rst),
    .stage_result   (stage_result),
    .stage_miss     (stage_miss),
    .last_valid     (last_valid),
    .last_done      (last_done),
    .last_meta      (last_meta),
    .res_valid      (res_valid),
    .res_vector     (res_vector),
    .res_meta       (res_meta),
    .count_increment(count_increment)
  );

  // Exception counters
  exception_counters u_counters (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .count_increment   (count_increment),
    .counter_read      (counter_read),
    .counter_write     (counter_write),
    .counter_select    (counter_select),
    .counter_write_data(counter_write_data),
    .counter_data      (counter_data)
  );

  // Ring controller
  ring_controller u_ring (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .core_rst          (core_rst),
    .ring_rst          (ring_rst),
    .core_rst_ring     (core_rst_ring),
    .ring_rst_core     (ring_rst_core),
    .ring_in_ctl       (ring_in_ctl),
    .ring_in_data      (ring_in_data),
    .chain_out_ctl     (chain_ctl[0]),
    .chain_out_data    (chain_data[0]),
    .chain_in_ctl      (chain_ctl[STAGES]),
    .chain_in_data     (chain_data[STAGES]),
    .ring_out_ctl      (ring_out_ctl),
    .ring_out_data     (ring_out_data),
    .start_state       (start_state),
    .start_offset      (start_offset),
    .counter_read      (counter_read),
    .counter_write     (counter_write),
    .counter_select    (counter_select),
    .counter_write_data(counter_write_data),
    .counter_data      (counter_data)
  );

endmodule
