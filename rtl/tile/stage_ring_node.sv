// Tile ring node with the staging words, COMMIT and entry readback. Staging
// words W0 to W3 live in the ring domain and are written at once. COMMIT and
// entry reads are posted to the core domain, where the table takes the staging
// words and the held entry index while the transfer is outstanding.
module stage_ring_node #(
  parameter int ENTRIES = 40
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         core_rst,
  input  logic         ring_rst,
  input  logic         core_rst_ring,
  input  logic         ring_rst_core,
  input  logic [1:0]   ring_in_ctl,
  input  logic [31:0]  ring_in_data,
  output logic [1:0]   ring_out_ctl,
  output logic [31:0]  ring_out_data,
  output logic         commit_enable,
  output logic [5:0]   commit_index,
  output logic         commit_valid,
  output logic [127:0] commit_words,
  output logic [5:0]   read_index,
  output logic [1:0]   read_word,
  input  logic [31:0]  read_data
);

  localparam logic [6:0] ENTRY_LIMIT = 7'(ENTRIES);

  logic [15:0] header_address;
  logic [7:0]  held_address;
  logic        held_write;
  logic        write_strobe;
  logic        core_request;
  logic        staging_address;
  logic        commit_address;
  logic        entry_address;
  logic [31:0] staging_read_data;
  logic [31:0] staging_word0;
  logic [31:0] staging_word1;
  logic [31:3] staging_word2;
  logic [31:2] staging_word3;

  // Address map
  assign staging_address = header_address[15:2] == 14'd0;
  assign commit_address  = header_address == 16'h0004;
  assign entry_address   = header_address[15:8] == 8'h01 && {1'b0, header_address[7:2]} < ENTRY_LIMIT;

  always_comb begin
    case (header_address[1:0])
      2'd0: staging_read_data = staging_word0;
      2'd1: staging_read_data = staging_word1;
      2'd2: staging_read_data = {staging_word2, 3'd0};
      default: staging_read_data = {staging_word3, 2'd0};
    endcase
  end

  ring_node #(
    .ADDRESS_BITS(8)
  ) u_node (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst       (core_rst),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .ring_rst_core  (ring_rst_core),
    .ring_in_ctl    (ring_in_ctl),
    .ring_in_data   (ring_in_data),
    .ring_out_ctl   (ring_out_ctl),
    .ring_out_data  (ring_out_data),
    .header_address (header_address),
    .local_readable (staging_address),
    .local_writable (staging_address),
    .core_readable  (entry_address),
    .core_writable  (commit_address),
    .restart_guarded(staging_address || commit_address),
    .restart_release(header_address == 16'h0000),
    .local_read_data(staging_read_data),
    .write_strobe   (write_strobe),
    .held_address   (held_address),
    .held_write     (held_write),
    .core_request   (core_request),
    .core_read_data (read_data)
  );

  // Staging words, without their reserved bits
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      staging_word0 <= 32'd0;
      staging_word1 <= 32'd0;
      staging_word2 <= 29'd0;
      staging_word3 <= 30'd0;
    end else if (write_strobe && !held_address[2]) begin
      case (held_address[1:0])
        2'd0: staging_word0 <= ring_in_data;
        2'd1: staging_word1 <= ring_in_data;
        2'd2: staging_word2 <= ring_in_data[31:3];
        default: staging_word3 <= ring_in_data[31:2];
      endcase
    end
  end

  assign commit_words = {staging_word3, 2'd0, staging_word2, 3'd0, staging_word1, staging_word0};

  // COMMIT word
  always_ff @(posedge ring_clk) begin
    if (write_strobe && held_address[2]) begin
      commit_valid <= ring_in_data[8];
      commit_index <= ring_in_data[5:0];
    end
  end

  // An index at or above ENTRIES completes the transfer and writes nothing.
  assign commit_enable = core_request && held_write && {1'b0, commit_index} < ENTRY_LIMIT;

  // Entry readback
  assign read_index = held_address[7:2];
  assign read_word  = held_address[1:0];

endmodule
