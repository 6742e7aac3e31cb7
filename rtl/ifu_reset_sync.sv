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
  // Written as a sum of products because the plain mux came out of synthesis
  // with a consensus term that lets the raw pin through in functional mode.
  assign rst_n = (test_mode & rst_pin_n) | (!test_mode & rst_synced_n);

endmodule
