// Reset synchronizer

module ifu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_synced_n;

  // Sample the pin in the local domain
  ifu_sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_synced_n)
  );

  // Hand reset to the tester in test mode
  // The bypass is built from kit cells because synthesis mapped it, in every
  // form of the RTL, into gates with a consensus term that let the raw pin
  // past the synchronizer in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (test_mode_n),
    .B2 (rst_synced_n),
    .Y  (rst_n)
  );

endmodule
