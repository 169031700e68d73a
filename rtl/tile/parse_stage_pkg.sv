// Transition table result fields
package parse_stage_pkg;

  // result fields of one entry, in staging-word order {W2[15:3], W3[31:2]}
  typedef struct packed {
    logic [7:0] next_state;
    logic [4:0] next_offset;
    logic [3:0] header_type;
    logic [1:0] length_mode;
    logic [5:0] base;
    logic [4:0] field_position;
    logic [2:0] shift;
    logic [7:0] field_mask;
    logic [1:0] scale;
  } entry_result_t;

  localparam int KEY_BITS = 40;
  localparam logic [7:0] END_STATE = 8'hFF;

  localparam logic [1:0] MODE_FIELD = 2'd1;
  localparam logic [1:0] MODE_FLAG_COUNT = 2'd2;

endpackage
