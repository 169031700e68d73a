// Length set-up from the winning entry and the header position
//
// This is the part of the length work that needs no field byte, so it runs
// beside the field select. The field form's two shifts become one right shift
// of the field placed three bits up, given one-hot, and the mode is folded
// into the masks.
// The header end is worked out as far as pos + base, and as pos + 63 for a
// clamped length, with the room to each end left after the base.
module length_setup
  import parse_stage_pkg::*;
(
  input  logic [8:0]  pos,
  input  logic        window_gap_negative,
  input  logic [6:0]  window_gap,
  input  logic        packet_gap_negative,
  input  logic [6:0]  packet_gap,
  input  logic [1:0]  length_mode,
  input  logic [5:0]  base,
  input  logic [2:0]  shift,
  input  logic [7:0]  field_mask,
  input  logic [1:0]  scale,
  output logic [10:0] field_shift,
  output logic [10:0] field_mask_scaled,
  output logic [7:0]  count_mask,
  output logic [8:0]  end_base,
  output logic [8:0]  end_clamped,
  output logic        window_full,
  output logic [6:0]  window_room,
  output logic        window_clamped,
  output logic        packet_full,
  output logic [6:0]  packet_room,
  output logic        packet_clamped
);

  // masks and merged shift
  logic [3:0] shift_amount;

  assign shift_amount      = 4'd3 + {1'b0, shift} - {2'b00, scale};
  assign field_shift       = 11'd1 << shift_amount;
  assign field_mask_scaled = (length_mode == MODE_FIELD) ? ({3'b000, field_mask} << scale) : '0;
  assign count_mask        = (length_mode == MODE_FLAG_COUNT) ? field_mask : '0;

  // end positions, modulo 512
  assign end_base    = pos + {3'b000, base};
  assign end_clamped = pos + 9'd63;

  // room left after the base
  logic [7:0] window_left;
  logic [7:0] packet_left;

  assign window_left    = {1'b0, window_gap} - {2'b00, base};
  assign window_full    = window_gap_negative || window_left[7];
  assign window_room    = (window_left[6:0] >= 7'd64) ? 7'd64 : window_left[6:0];
  assign window_clamped = window_gap_negative || (window_gap < 7'd63);

  assign packet_left    = {1'b0, packet_gap} - {2'b00, base};
  assign packet_full    = packet_gap_negative || packet_left[7];
  assign packet_room    = (packet_left[6:0] >= 7'd64) ? 7'd64 : packet_left[6:0];
  assign packet_clamped = packet_gap_negative || (packet_gap < 7'd63);

endmodule
