// Reset synchronizers for both clock domains
module domain_resets (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic ring_rst,
  output logic core_rst_ring,
  output logic ring_rst_core
);

  logic core_reset_synced;
  logic ring_reset_synced;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  synchronizer u_core_reset (
    .clk  (clk),
    .clear(1'b0),
    .d    (~rst_n),
    .q    (core_reset_synced)
  );

  synchronizer u_ring_reset (
    .clk  (ring_clk),
    .clear(1'b0),
    .d    (~ring_rst_n),
    .q    (ring_reset_synced)
  );

  synchronizer u_core_reset_in_ring (
    .clk  (ring_clk),
    .clear(1'b0),
    .d    (~rst_n),
    .q    (core_reset_in_ring)
  );

  synchronizer u_ring_reset_in_core (
    .clk  (clk),
    .clear(1'b0),
    .d    (~ring_rst_n),
    .q    (ring_reset_in_core)
  );

  // Scan test drives every reset straight from its pin
  reset_select u_core_select (
    .test_mode   (test_mode),
    .raw_reset_n (rst_n),
    .synced_reset(core_reset_synced),
    .reset       (core_rst)
  );

  reset_select u_ring_select (
    .test_mode   (test_mode),
    .raw_reset_n (ring_rst_n),
    .synced_reset(ring_reset_synced),
    .reset       (ring_rst)
  );

  reset_select u_core_in_ring_select (
    .test_mode   (test_mode),
    .raw_reset_n (rst_n),
    .synced_reset(core_reset_in_ring),
    .reset       (core_rst_ring)
  );

  reset_select u_ring_in_core_select (
    .test_mode   (test_mode),
    .raw_reset_n (ring_rst_n),
    .synced_reset(ring_reset_in_core),
    .reset       (ring_rst_core)
  );

endmodule
