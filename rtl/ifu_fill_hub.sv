// Fill hub

module ifu_fill_hub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [40:0]  fill_req_addr,
  output logic [5:0]   fill_req_tag,
  output logic         fill_req_prefetch,
  input  logic         fill_rsp_valid,
  input  logic [5:0]   fill_rsp_tag,
  input  logic [255:0] fill_rsp_data,
  output logic         fill_rsp_credit,

  input  logic         south_valid,
  input  logic [23:0]  south_beat,
  output logic         south_credit,
  input  logic         north_valid,
  input  logic [23:0]  north_beat,
  output logic         north_credit,

  output logic [7:0]   fill_valid,
  output logic [2:0]   fill_entry,
  output logic [255:0] fill_data
);

  // Root of the request tree, registered at the fill port
  logic [47:0] request;
  logic [1:0]  root_credit;

  ifu_request_node #(
    .INPUT_LINK  (2'b11),
    .WEIGHT_0    (5),
    .WEIGHT_1    (3),
    .OUTPUT_LINK (1'b0)
  ) u_root (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (2'b00),
    .miss_ready     (),
    .miss_addr      ('0),
    .miss_entry     ('0),
    .miss_prefetch  (2'b00),
    .child_valid    ({north_valid, south_valid}),
    .child_beat     ({north_beat, south_beat}),
    .child_credit   (root_credit),
    .parent_valid   (),
    .parent_beat    (),
    .parent_credit  (1'b0),
    .req_valid      (fill_req_valid),
    .req_ready      (fill_req_ready),
    .req_data       (request)
  );

  assign south_credit = root_credit[0];
  assign north_credit = root_credit[1];
  assign fill_req_tag = request[47:42];
  assign fill_req_prefetch = request[41];
  assign fill_req_addr = request[40:0];

  // Return register at the port
  logic         beat_valid;
  logic [5:0]   beat_tag;
  logic [255:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_rsp_valid;
    end
  end

  ifu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_rsp_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag <= fill_rsp_tag;
    beat_data <= fill_rsp_data;
  end

  // Broadcast to the slices
  for (genvar slice = 0; slice < 8; slice++) begin : g_decode
    assign fill_valid[slice] = beat_valid && beat_tag[5:3] == 3'(slice);
  end

  assign fill_entry = beat_tag[2:0];
  assign fill_data = beat_data;

  // Count beats to find the end of each line
  logic [1:0] beat_count;
  logic       line_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  assign line_done = beat_valid && beat_count == 2'd3;

  // Grant four credits from 16 cycles after reset, then one per line
  logic [4:0] start_count;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= 5'd0;
      credit_q <= 1'b0;
    end else begin
      if (start_count != 5'd19) begin
        start_count <= start_count + 5'd1;
      end
      credit_q <= line_done || (start_count >= 5'd15 && start_count <= 5'd18);
    end
  end

  assign fill_rsp_credit = credit_q;

endmodule
