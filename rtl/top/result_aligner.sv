// Result aligner and the return path to the result register. Each tile's
// result leaves its R4 five cycles after the previous tile's result for the same
// packet, so tile k's result is delayed by 35 - 5k cycles and all eight meet tile
// 7's output in the aligned register. A return register and the result register
// on the west edge follow, and the counter increments are registered beside the
// return register so that the counters count at the result register's edge.
module result_aligner (
  input  logic         clk,
  input  logic         core_rst,
  input  logic [127:0] stage_result,
  input  logic [7:0]   stage_miss,
  input  logic         last_valid,
  input  logic         last_done,
  input  logic [63:0]  last_meta,
  output logic         res_valid,
  output logic [127:0] res_vector,
  output logic [63:0]  res_meta,
  output logic [5:0]   count_increment
);

  localparam int STAGES = 8;
  localparam int SPACING = 5;
  localparam int MISS_DEPTH = SPACING * (STAGES - 1);

  // Result delay lines
  logic [127:0] delayed_result;

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_delay
    localparam int DEPTH = SPACING * (STAGES - 1 - stage);

    logic [15:0] line [DEPTH];

    always_ff @(posedge clk) begin
      line[0] <= stage_result[16*stage +: 16];
      for (int position = 1; position < DEPTH; position++) begin
        line[position] <= line[position-1];
      end
    end

    assign delayed_result[16*stage +: 16] = line[DEPTH-1];
  end

  assign delayed_result[127:112] = stage_result[127:112];

  // A miss only needs to be known for the packet as a whole, so one line
  // collects the misses of every stage as the packet's slot passes each tile.
  logic [MISS_DEPTH-1:0] miss_line;

  always_ff @(posedge clk) begin
    miss_line[0] <= stage_miss[0];
    for (int position = 1; position < MISS_DEPTH; position++) begin
      if (position % SPACING == 0) begin
        miss_line[position] <= miss_line[position-1] || stage_miss[position/SPACING];
      end else begin
        miss_line[position] <= miss_line[position-1];
      end
    end
  end

  // Aligned register
  logic         aligned_valid;
  logic [127:0] aligned_vector;
  logic [63:0]  aligned_meta;
  logic         aligned_miss;
  logic         aligned_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= last_valid;
    end
  end

  // The delay lines have no reset, so the vector is zeroed without a packet
  // to keep unknown values off res_vector after a reset.
  always_ff @(posedge clk) begin
    aligned_vector <= last_valid ? delayed_result : 128'd0;
    aligned_meta   <= last_meta;
    aligned_miss   <= miss_line[MISS_DEPTH-1] || stage_miss[STAGES-1];
    aligned_done   <= last_done;
  end

  // Exception classes of the aligned packet
  logic clamp_any;
  logic beyond_packet_any;
  logic beyond_window_any;

  always_comb begin
    clamp_any         = 1'b0;
    beyond_packet_any = 1'b0;
    beyond_window_any = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      clamp_any         = clamp_any || aligned_vector[16*stage];
      beyond_packet_any = beyond_packet_any || aligned_vector[16*stage+1];
      beyond_window_any = beyond_window_any || aligned_vector[16*stage+2];
    end
  end

  // Return register
  logic         return_valid;
  logic [127:0] return_vector;
  logic [63:0]  return_meta;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      return_valid         <= 1'b0;
      count_increment[5:1] <= 5'd0;
    end else begin
      return_valid       <= aligned_valid;
      count_increment[1] <= aligned_valid && aligned_miss;
      count_increment[2] <= aligned_valid && clamp_any;
      count_increment[3] <= aligned_valid && beyond_packet_any;
      count_increment[4] <= aligned_valid && beyond_window_any;
      count_increment[5] <= aligned_valid && !aligned_done;
    end
  end

  assign count_increment[0] = return_valid;

  always_ff @(posedge clk) begin
    return_vector <= aligned_vector;
    return_meta   <= aligned_meta;
  end

  // Result register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_vector <= return_vector;
    res_meta   <= return_meta;
  end

endmodule
