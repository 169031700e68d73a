// Six-level byte rotator, output byte i is input byte (i + amount) mod 128
//
// Level k rotates by 2^k bytes when bit k of the amount is set. Every slice of
// the window reads its own copy of the amount, which keeps each select net
// down to one slice's muxes per level.
module byte_rotator #(
  parameter int AMOUNT_COPIES = 16
) (
  input  logic [1023:0]                 window,
  input  logic [AMOUNT_COPIES-1:0][5:0] amount,
  output logic [1023:0]                 rotated
);

  localparam int BYTES = 128;
  localparam int SLICE_BYTES = BYTES / AMOUNT_COPIES;

  logic [6:0][BYTES-1:0][7:0] level;

  assign level[0] = window;

  for (genvar k = 0; k < 6; k++) begin : g_level
    for (genvar i = 0; i < BYTES; i++) begin : g_byte
      assign level[k+1][i] = amount[i / SLICE_BYTES][k] ? level[k][(i + (1 << k)) % BYTES] : level[k][i];
    end
  end

  assign rotated = level[6];

endmodule
