// 32-bit lookahead from the first 32 window bytes
module lookahead_select (
  input  logic [255:0] window_head,
  input  logic [4:0]   offset,
  output logic [31:0]  lookahead
);

  localparam int POSITIONS = 29;

  logic [POSITIONS-1:0] position;

  // offset decode, 29 to 31 read as 28
  always_comb begin
    for (int k = 0; k < POSITIONS - 1; k++) begin
      position[k] = (offset == 5'(k));
    end
    position[POSITIONS-1] = (offset >= 5'(POSITIONS - 1));
  end

  // AND-OR over positions, byte k in bits 31 to 24
  always_comb begin
    lookahead = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      for (int b = 0; b < 4; b++) begin
        lookahead[8*(3-b) +: 8] = lookahead[8*(3-b) +: 8] | ({8{position[k]}} & window_head[8*(k+b) +: 8]);
      end
    end
  end

endmodule
