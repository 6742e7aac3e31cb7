// Event counter

module ifu_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic        count_clk;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  // Count in two halves. The carry into the upper half is registered one
  // count ahead, so no path runs through all 32 bits.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
