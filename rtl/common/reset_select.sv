// Reset select between the synchronized reset and the raw pin for scan test
//
// Built from kit cells so that synthesis cannot fold the raw pin into a
// complex gate: with test_mode held at 0 the AND-OR then blocks the pin, and
// in operation the raw reset reaches only its synchronizers.
module reset_select (
  input  logic test_mode,
  input  logic raw_reset_n,
  input  logic synced_reset,
  output logic reset
);

  logic raw_reset;
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_raw_invert (
    .A(raw_reset_n),
    .Y(raw_reset)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(raw_reset),
    .B1(test_mode_n),
    .B2(synced_reset),
    .Y (reset)
  );

endmodule
