// Slice root clock gate

module slice_clock_ctrl (
  input  logic clk,
  input  logic scan_en,

  // Busy terms
  input  logic reset_active,
  input  logic warp_busy,
  input  logic fetch_busy,
  input  logic issue_busy,
  input  logic command_waiting,
  input  logic invalidate_busy,

  output logic enable,
  output logic gclk
);

  localparam logic [2:0] HoldCycles = 3'd4;

  logic       any_busy;
  logic [2:0] hold_q;
  logic       enable_q;

  assign enable = enable_q;
  assign any_busy = reset_active | warp_busy | fetch_busy | issue_busy | command_waiting | invalidate_busy;

  // Keep the clock for a few cycles after the last busy term falls
  // The extra edges carry every output event and acknowledge through its
  // pin register and back to 0 before the clock stops.
  always_ff @(posedge clk) begin
    if (any_busy) begin
      hold_q <= HoldCycles;
    end else if (hold_q != 3'd0) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= any_busy | (hold_q != 3'd0);
  end

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
