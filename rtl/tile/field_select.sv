// Result fields and length-field byte of the winning entry
//
// The result fields come from one AND-OR over the entries under the one-hot
// hit vector. The length-field byte position is decoded per entry straight
// from its stored bits, which only change on a commit, so the decode sits
// beside the hit path rather than after it. The OR of the hit-qualified
// positions is a one-hot byte select over the first 32 window bytes. Three
// copies of the hit vector share out its load: the fields used late, the
// length fields, and the byte position.
module field_select
  import parse_stage_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic [ENTRIES-1:0]          hit_fields,
  input  logic [ENTRIES-1:0]          hit_length,
  input  logic [ENTRIES-1:0]          hit_position,
  input  entry_result_t [ENTRIES-1:0] entry_result,
  input  logic [255:0]                window_head,
  output entry_result_t               selected,
  output logic [7:0]                  field
);

  // winning entry's fields
  always_comb begin
    selected = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      selected.next_state  = selected.next_state  | ({8{hit_fields[n]}} & entry_result[n].next_state);
      selected.next_offset = selected.next_offset | ({5{hit_fields[n]}} & entry_result[n].next_offset);
      selected.header_type = selected.header_type | ({4{hit_fields[n]}} & entry_result[n].header_type);
      selected.length_mode = selected.length_mode | ({2{hit_length[n]}} & entry_result[n].length_mode);
      selected.base        = selected.base        | ({6{hit_length[n]}} & entry_result[n].base);
      selected.shift       = selected.shift       | ({3{hit_length[n]}} & entry_result[n].shift);
      selected.field_mask  = selected.field_mask  | ({8{hit_length[n]}} & entry_result[n].field_mask);
      selected.scale       = selected.scale       | ({2{hit_length[n]}} & entry_result[n].scale);
    end
  end

  // one-hot field position
  logic [31:0] byte_select;

  always_comb begin
    byte_select = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      for (int p = 0; p < 32; p++) begin
        byte_select[p] = byte_select[p] | (hit_position[n] && (entry_result[n].field_position == 5'(p)));
      end
    end
  end

  // length-field byte
  always_comb begin
    field = '0;
    for (int p = 0; p < 32; p++) begin
      field = field | ({8{byte_select[p]}} & window_head[8*p +: 8]);
    end
  end

endmodule
