// Ternary transition table held in clock-gated flops
//
// Each entry is written from the committed staging words in two steps. The
// match half (valid bit, value and mask) is written at the commit edge and the
// result half one edge later, because the match reads an entry one cycle
// before the field select does, so a packet always sees one version of the
// entry in full. The ring-domain reset opens every match gate and clears the
// valid bits, while the core reset leaves the table alone.
module transition_table
  import parse_stage_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  ring_rst_core,

  input  logic                                  commit_enable,
  input  logic [5:0]                            commit_index,
  input  logic                                  commit_valid,
  input  logic [127:0]                          commit_words,

  input  logic [5:0]                            read_index,
  input  logic [1:0]                            read_word,
  output logic [31:0]                           read_data,

  output logic [ENTRIES-1:0]                    entry_valid,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]      match_value,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]      match_mask,
  output entry_result_t [ENTRIES-1:0]           entry_result
);

  // staging words, reserved bits unread
  logic [31:0] word0;
  logic [31:0] word1;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] word2;
  logic [31:0] word3;
  // verilator lint_on UNUSEDSIGNAL

  assign word0 = commit_words[31:0];
  assign word1 = commit_words[63:32];
  assign word2 = commit_words[95:64];
  assign word3 = commit_words[127:96];

  logic [ENTRIES-1:0][127:0] stored_words;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry

    logic          commit_here;
    logic          result_write;
    logic          match_clk;
    logic          result_clk;
    logic          valid;
    logic [39:0]   value;
    logic [39:0]   mask;
    entry_result_t result;

    assign commit_here = commit_enable && (commit_index == 6'(n));

    // Result gate enable, one cycle behind the match gate. This flop must not
    // be cleared by the core reset, or a reset between the two edges would
    // leave the entry half written.
    always_ff @(posedge clk) begin
      result_write <= commit_here;
    end

    clock_gate u_match_gate (
      .clk        (clk),
      .enable     (commit_here || ring_rst_core),
      .test_enable(scan_en),
      .gated_clk  (match_clk)
    );

    clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_write),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    // match half
    always_ff @(posedge match_clk) begin
      if (ring_rst_core) begin
        valid <= 1'b0;
      end else begin
        valid <= commit_valid;
      end
      value <= {word2[31:24], word0};
      mask  <= {word2[23:16], word1};
    end

    // result half, in staging-word order
    always_ff @(posedge result_clk) begin
      result <= {word2[15:3], word3[31:2]};
    end

    assign entry_valid[n]  = valid;
    assign match_value[n]  = value;
    assign match_mask[n]   = mask;
    assign entry_result[n] = result;

    // staging-word form for the read port
    assign stored_words[n] = {result.header_type, result.length_mode, result.base, result.field_position,
                              result.shift, result.field_mask, result.scale, 2'b00,
                              value[39:32], mask[39:32], result.next_state, result.next_offset, 2'b00, valid,
                              mask[31:0],
                              value[31:0]};

  end

  // read port
  always_comb begin
    read_data = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      read_data = read_data | ({32{read_index == 6'(n)}} & stored_words[n][32*read_word +: 32]);
    end
  end

endmodule
