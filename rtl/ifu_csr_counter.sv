// Event counter

module ifu_csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
