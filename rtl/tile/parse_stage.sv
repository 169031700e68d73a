// Parse stage tile
//
// One lookup and one header strip per packet, five cycles from the input
// register R0 to the next stage's input register. Cycle 1 picks the lookahead,
// cycle 2 matches it against the transition table, cycle 3 reads the winning
// entry's fields and length byte, cycle 4 works out the length, flags and next
// fields, and cycle 5 rotates the window from R4 straight to the output pins.
module parse_stage
  import parse_stage_pkg::*;
#(
  parameter int ENTRIES = 36
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]    scan_out,

  input  logic          in_valid,
  input  logic [1023:0] in_window,
  input  logic [63:0]   in_meta,
  input  logic [7:0]    in_state,
  input  logic [4:0]    in_offset,
  input  logic [8:0]    in_pos,
  input  logic          in_done,

  output logic          out_valid,
  output logic [1023:0] out_window,
  output logic [63:0]   out_meta,
  output logic [7:0]    out_state,
  output logic [4:0]    out_offset,
  output logic [8:0]    out_pos,
  output logic          out_done,

  output logic          result_valid,
  output logic [15:0]   result,
  output logic          result_miss,

  input  logic [1:0]    ring_in_ctl,
  input  logic [31:0]   ring_in_data,
  output logic [1:0]    ring_out_ctl,
  output logic [31:0]   ring_out_data
);

  localparam int KEY_COPIES = 8;
  localparam int AMOUNT_COPIES = 32;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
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

  // ring node
  logic         commit_enable;
  logic [5:0]   commit_index;
  logic         commit_valid;
  logic [127:0] commit_words;
  logic [5:0]   read_index;
  logic [1:0]   read_word;
  logic [31:0]  read_data;

  stage_ring_node #(
    .ENTRIES(ENTRIES)
  ) u_ring_node (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .core_rst     (core_rst),
    .ring_rst     (ring_rst),
    .core_rst_ring(core_rst_ring),
    .ring_rst_core(ring_rst_core),
    .ring_in_ctl  (ring_in_ctl),
    .ring_in_data (ring_in_data),
    .ring_out_ctl (ring_out_ctl),
    .ring_out_data(ring_out_data),
    .commit_enable(commit_enable),
    .commit_index (commit_index),
    .commit_valid (commit_valid),
    .commit_words (commit_words),
    .read_index   (read_index),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  // transition table
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][KEY_BITS-1:0] match_value;
  logic [ENTRIES-1:0][KEY_BITS-1:0] match_mask;
  entry_result_t [ENTRIES-1:0]      entry_result;

  transition_table #(
    .ENTRIES(ENTRIES)
  ) u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .ring_rst_core(ring_rst_core),
    .commit_enable(commit_enable),
    .commit_index (commit_index),
    .commit_valid (commit_valid),
    .commit_words (commit_words),
    .read_index   (read_index),
    .read_word    (read_word),
    .read_data    (read_data),
    .entry_valid  (entry_valid),
    .match_value  (match_value),
    .match_mask   (match_mask),
    .entry_result (entry_result)
  );

  // R0 input register
  logic          r0_valid;
  logic [1023:0] r0_window;
  logic [63:0]   r0_meta;
  logic [7:0]    r0_state;
  logic [4:0]    r0_offset;
  logic [8:0]    r0_pos;
  logic          r0_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_window <= in_window;
    r0_meta   <= in_meta;
    r0_state  <= in_state;
    r0_offset <= in_offset;
    r0_pos    <= in_pos;
    r0_done   <= in_done;
  end

  // cycle 1, lookahead
  logic [31:0] lookahead;

  lookahead_select u_lookahead (
    .window_head(r0_window[255:0]),
    .offset     (r0_offset),
    .lookahead  (lookahead)
  );

  logic                                r1_valid;
  logic                                r1_active;
  logic [KEY_COPIES-1:0][KEY_BITS-1:0] r1_key;
  logic [1023:0]                       r1_window;
  logic [63:0]                         r1_meta;
  logic [7:0]                          r1_state;
  logic [4:0]                          r1_offset;
  logic [8:0]                          r1_pos;
  logic                                r1_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r1_valid  <= 1'b0;
      r1_active <= 1'b0;
    end else begin
      r1_valid  <= r0_valid;
      r1_active <= r0_valid && !r0_done;
    end
  end

  always_ff @(posedge clk) begin
    r1_key    <= {KEY_COPIES{r0_state, lookahead}};
    r1_window <= r0_window;
    r1_meta   <= r0_meta;
    r1_state  <= r0_state;
    r1_offset <= r0_offset;
    r1_pos    <= r0_pos;
    r1_done   <= r0_done;
  end

  // cycle 2, match and priority
  logic [ENTRIES-1:0] first_hit;
  logic               any_hit;

  match_priority #(
    .ENTRIES   (ENTRIES),
    .KEY_COPIES(KEY_COPIES)
  ) u_match (
    .key        (r1_key),
    .entry_valid(entry_valid),
    .match_value(match_value),
    .match_mask (match_mask),
    .first_hit  (first_hit),
    .any_hit    (any_hit)
  );

  // header end gaps
  logic       window_gap_negative;
  logic [6:0] window_gap;
  logic       packet_gap_negative;
  logic [6:0] packet_gap;

  end_gaps u_end_gaps (
    .pos                (r1_pos),
    .packet_length      (r1_meta[15:0]),
    .window_gap_negative(window_gap_negative),
    .window_gap         (window_gap),
    .packet_gap_negative(packet_gap_negative),
    .packet_gap         (packet_gap)
  );

  logic               r2_valid;
  logic               r2_active;
  logic [ENTRIES-1:0] r2_hit_fields;
  logic [ENTRIES-1:0] r2_hit_length;
  logic [ENTRIES-1:0] r2_hit_position;
  logic               r2_any_hit;
  logic               r2_window_gap_negative;
  logic [6:0]         r2_window_gap;
  logic               r2_packet_gap_negative;
  logic [6:0]         r2_packet_gap;
  logic [1023:0]      r2_window;
  logic [63:0]        r2_meta;
  logic [7:0]         r2_state;
  logic [4:0]         r2_offset;
  logic [8:0]         r2_pos;
  logic               r2_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r2_valid  <= 1'b0;
      r2_active <= 1'b0;
    end else begin
      r2_valid  <= r1_valid;
      r2_active <= r1_active;
    end
  end

  always_ff @(posedge clk) begin
    r2_hit_fields          <= first_hit;
    r2_hit_length          <= first_hit;
    r2_hit_position        <= first_hit;
    r2_any_hit             <= any_hit;
    r2_window_gap_negative <= window_gap_negative;
    r2_window_gap          <= window_gap;
    r2_packet_gap_negative <= packet_gap_negative;
    r2_packet_gap          <= packet_gap;
    r2_window              <= r1_window;
    r2_meta                <= r1_meta;
    r2_state               <= r1_state;
    r2_offset              <= r1_offset;
    r2_pos                 <= r1_pos;
    r2_done                <= r1_done;
  end

  // cycle 3, field select
  // The position bits of the selected fields go unread, because the field
  // select uses them in decoded form.
  // verilator lint_off UNUSEDSIGNAL
  entry_result_t selected;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0] field;

  field_select #(
    .ENTRIES(ENTRIES)
  ) u_field_select (
    .hit_fields  (r2_hit_fields),
    .hit_length  (r2_hit_length),
    .hit_position(r2_hit_position),
    .entry_result(entry_result),
    .window_head (r2_window[255:0]),
    .selected    (selected),
    .field       (field)
  );

  // length set-up
  logic [10:0] field_shift;
  logic [10:0] field_mask_scaled;
  logic [7:0]  count_mask;
  logic [8:0]  end_base;
  logic [8:0]  end_clamped;
  logic        window_full;
  logic [6:0]  window_room;
  logic        window_clamped;
  logic        packet_full;
  logic [6:0]  packet_room;
  logic        packet_clamped;

  length_setup u_length_setup (
    .pos                (r2_pos),
    .window_gap_negative(r2_window_gap_negative),
    .window_gap         (r2_window_gap),
    .packet_gap_negative(r2_packet_gap_negative),
    .packet_gap         (r2_packet_gap),
    .length_mode        (selected.length_mode),
    .base               (selected.base),
    .shift              (selected.shift),
    .field_mask         (selected.field_mask),
    .scale              (selected.scale),
    .field_shift        (field_shift),
    .field_mask_scaled  (field_mask_scaled),
    .count_mask         (count_mask),
    .end_base           (end_base),
    .end_clamped        (end_clamped),
    .window_full        (window_full),
    .window_room        (window_room),
    .window_clamped     (window_clamped),
    .packet_full        (packet_full),
    .packet_room        (packet_room),
    .packet_clamped     (packet_clamped)
  );

  logic          r3_valid;
  logic          r3_active;
  logic          r3_take;
  logic          r3_miss;
  logic [7:0]    r3_next_state;
  logic [4:0]    r3_next_offset;
  logic [3:0]    r3_header_type;
  logic [5:0]    r3_base;
  logic [1:0]    r3_scale;
  logic [7:0]    r3_field;
  logic [10:0]   r3_field_shift;
  logic [10:0]   r3_field_mask_scaled;
  logic [7:0]    r3_count_mask;
  logic [8:0]    r3_end_base;
  logic [8:0]    r3_end_clamped;
  logic          r3_window_full;
  logic [6:0]    r3_window_room;
  logic          r3_window_clamped;
  logic          r3_packet_full;
  logic [6:0]    r3_packet_room;
  logic          r3_packet_clamped;
  logic [1023:0] r3_window;
  logic [63:0]   r3_meta;
  logic [7:0]    r3_state;
  logic [4:0]    r3_offset;
  logic [8:0]    r3_pos;
  logic          r3_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r3_valid  <= 1'b0;
      r3_active <= 1'b0;
      r3_take   <= 1'b0;
      r3_miss   <= 1'b0;
    end else begin
      r3_valid  <= r2_valid;
      r3_active <= r2_active;
      r3_take   <= r2_active && r2_any_hit;
      r3_miss   <= r2_active && !r2_any_hit;
    end
  end

  always_ff @(posedge clk) begin
    r3_next_state        <= selected.next_state;
    r3_next_offset       <= selected.next_offset;
    r3_header_type       <= selected.header_type;
    r3_base              <= selected.base;
    r3_scale             <= selected.scale;
    r3_field             <= field;
    r3_field_shift       <= field_shift;
    r3_field_mask_scaled <= field_mask_scaled;
    r3_count_mask        <= count_mask;
    r3_end_base          <= end_base;
    r3_end_clamped       <= end_clamped;
    r3_window_full       <= window_full;
    r3_window_room       <= window_room;
    r3_window_clamped    <= window_clamped;
    r3_packet_full       <= packet_full;
    r3_packet_room       <= packet_room;
    r3_packet_clamped    <= packet_clamped;
    r3_window            <= r2_window;
    r3_meta              <= r2_meta;
    r3_state             <= r2_state;
    r3_offset            <= r2_offset;
    r3_pos               <= r2_pos;
    r3_done              <= r2_done;
  end

  // cycle 4, length and next fields
  logic [5:0] length;
  logic       clamped;
  logic [8:0] next_pos;
  logic       beyond_window;
  logic       beyond_packet;

  length_unit u_length (
    .field            (r3_field),
    .field_shift      (r3_field_shift),
    .field_mask_scaled(r3_field_mask_scaled),
    .count_mask       (r3_count_mask),
    .scale            (r3_scale),
    .base             (r3_base),
    .end_base         (r3_end_base),
    .end_clamped      (r3_end_clamped),
    .window_full      (r3_window_full),
    .window_room      (r3_window_room),
    .window_clamped   (r3_window_clamped),
    .packet_full      (r3_packet_full),
    .packet_room      (r3_packet_room),
    .packet_clamped   (r3_packet_clamped),
    .length           (length),
    .clamped          (clamped),
    .next_pos         (next_pos),
    .beyond_window    (beyond_window),
    .beyond_packet    (beyond_packet)
  );

  logic        report;
  logic [15:0] stage_result;
  logic [5:0]  amount;

  assign report       = r3_take && (r3_header_type != 4'd0);
  assign stage_result = report ? {r3_header_type, r3_pos, beyond_window, beyond_packet, clamped} : '0;
  assign amount       = r3_take ? length : 6'd0;

  logic                          r4_valid;
  logic [AMOUNT_COPIES-1:0][5:0] r4_amount;
  logic [15:0]                   r4_result;
  logic                          r4_miss;
  logic [1023:0]                 r4_window;
  logic [63:0]                   r4_meta;
  logic [7:0]                    r4_state;
  logic [4:0]                    r4_offset;
  logic [8:0]                    r4_pos;
  logic                          r4_done;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_amount <= {AMOUNT_COPIES{amount}};
    r4_result <= stage_result;
    r4_miss   <= r3_miss;
    r4_window <= r3_window;
    r4_meta   <= r3_meta;
    r4_state  <= r3_take ? r3_next_state : r3_state;
    r4_offset <= r3_take ? r3_next_offset : r3_offset;
    r4_pos    <= r3_take ? next_pos : r3_pos;
    r4_done   <= r3_active ? (r3_miss || (r3_next_state == END_STATE)) : r3_done;
  end

  // cycle 5, rotator to the output pins
  byte_rotator #(
    .AMOUNT_COPIES(AMOUNT_COPIES)
  ) u_rotator (
    .window (r4_window),
    .amount (r4_amount),
    .rotated(out_window)
  );

  assign out_valid    = r4_valid;
  assign out_meta     = r4_meta;
  assign out_state    = r4_state;
  assign out_offset   = r4_offset;
  assign out_pos      = r4_pos;
  assign out_done     = r4_done;
  assign result_valid = r4_valid;
  assign result       = r4_result;
  assign result_miss  = r4_miss;

endmodule
