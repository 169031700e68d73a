// Header length, next position and header end flags
//
// The length is the entry's base plus an extra part, which is either the
// shifted and masked field or the scaled count of its masked flag bits (the
// set-up has zeroed the mask of the unused form). A length above 63 is clamped
// to 63, and every result is picked between the clamped case and base + extra.
module length_unit (
  input  logic [7:0]  field,
  input  logic [10:0] field_shift,
  input  logic [10:0] field_mask_scaled,
  input  logic [7:0]  count_mask,
  input  logic [1:0]  scale,
  input  logic [5:0]  base,
  input  logic [8:0]  end_base,
  input  logic [8:0]  end_clamped,
  input  logic        window_full,
  input  logic [6:0]  window_room,
  input  logic        window_clamped,
  input  logic        packet_full,
  input  logic [6:0]  packet_room,
  input  logic        packet_clamped,
  output logic [5:0]  length,
  output logic        clamped,
  output logic [8:0]  next_pos,
  output logic        beyond_window,
  output logic        beyond_packet
);

  // field form, one-hot right shift of the field placed three bits up
  logic [10:0] field_placed;
  logic [10:0] field_shifted;
  logic [10:0] field_length;

  assign field_placed = {field, 3'b000};

  always_comb begin
    field_shifted = '0;
    for (int j = 0; j < 11; j++) begin
      for (int r = 0; r < 11 - j; r++) begin
        field_shifted[j] = field_shifted[j] | (field_shift[r] & field_placed[j+r]);
      end
    end
  end

  assign field_length = field_shifted & field_mask_scaled;

  // flag-count form
  logic [3:0] flag_count;
  logic [6:0] count_length;

  always_comb begin
    flag_count = '0;
    for (int b = 0; b < 8; b++) begin
      flag_count = flag_count + 4'(field[b] & count_mask[b]);
    end
  end

  assign count_length = {3'b000, flag_count} << scale;

  // at most one form is nonzero
  logic [10:0] extra;

  assign extra = field_length | {4'b0000, count_length};

  // sum and clamp
  logic [6:0] sum;

  assign sum     = {1'b0, base} + {1'b0, extra[5:0]};
  assign clamped = (extra[10:6] != '0) || sum[6];
  assign length  = clamped ? 6'd63 : sum[5:0];

  // next position modulo 512, carry select on the top three bits
  logic [6:0] end_low;
  logic [2:0] end_high_carried;
  logic [8:0] end_position;

  assign end_low          = {1'b0, end_base[5:0]} + {1'b0, extra[5:0]};
  assign end_high_carried = end_base[8:6] + 3'd1;
  assign end_position     = {end_low[6] ? end_high_carried : end_base[8:6], end_low[5:0]};
  assign next_pos         = clamped ? end_clamped : end_position;

  // header end flags
  assign beyond_window = clamped ? window_clamped : (window_full || ({1'b0, extra[5:0]} > window_room));
  assign beyond_packet = clamped ? packet_clamped : (packet_full || ({1'b0, extra[5:0]} > packet_room));

endmodule
