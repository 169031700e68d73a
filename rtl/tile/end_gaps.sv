// Distances from the header start to the window end and the packet end
//
// Both gaps saturate at 127, well above any header length, so that later
// cycles work in 8 bits. A negative gap means the header already starts past
// that end.
module end_gaps (
  input  logic [8:0]  pos,
  input  logic [15:0] packet_length,
  output logic        window_gap_negative,
  output logic [6:0]  window_gap,
  output logic        packet_gap_negative,
  output logic [6:0]  packet_gap
);

  logic [9:0]  window_difference;
  logic [16:0] packet_difference;

  assign window_difference   = 10'd128 - {1'b0, pos};
  assign window_gap_negative = window_difference[9];
  assign window_gap          = (window_difference >= 10'd127) ? 7'd127 : window_difference[6:0];

  assign packet_difference   = {1'b0, packet_length} - {8'h00, pos};
  assign packet_gap_negative = packet_difference[16];
  assign packet_gap          = (packet_difference >= 17'd127) ? 7'd127 : packet_difference[6:0];

endmodule
