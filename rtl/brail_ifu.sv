// Brail-IFU top level

module brail_ifu (
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out,

  output logic [7:0]    issue_valid,
  input  logic [7:0]    issue_ready,
  output logic [1023:0] issue_data,
  output logic [23:0]   issue_warp,
  output logic [7:0]    issue_first,
  output logic [7:0]    issue_last,
  output logic [7:0]    issue_end,
  output logic [7:0]    issue_empty,
  output logic [63:0]   issue_dep_set,
  output logic [7:0]    issue_redirected,

  input  logic [7:0]    redirect_valid,
  input  logic [23:0]   redirect_warp,
  input  logic [351:0]  redirect_pc,

  input  logic [7:0]    release_valid,
  input  logic [23:0]   release_warp,
  input  logic [63:0]   release_dep,
  input  logic [7:0]    release_end,

  input  logic          launch_valid,
  output logic          launch_ready,
  input  logic [43:0]   launch_pc,
  output logic [2:0]    launch_slice,
  output logic [2:0]    launch_slot,

  output logic          fill_req_valid,
  input  logic          fill_req_ready,
  output logic [40:0]   fill_req_addr,
  output logic [5:0]    fill_req_tag,
  output logic          fill_req_prefetch,
  input  logic          fill_rsp_valid,
  input  logic [5:0]    fill_rsp_tag,
  input  logic [255:0]  fill_rsp_data,
  output logic          fill_rsp_credit,

  input  logic          csr_req,
  output logic          csr_ack,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic [31:0]   csr_rdata
);

  localparam int WARPS = 8;

  // Synchronize the resets
  logic core_rst_n;
  logic reg_rst_n;

  ifu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  ifu_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // Re-register the core reset for the top and for each slice
  logic       top_rst_n;
  logic [7:0] slice_rst_n;

  always_ff @(posedge clk_core) begin
    top_rst_n <= core_rst_n;
    slice_rst_n <= {8{core_rst_n}};
  end

  // Slice signals
  logic [7:0]   slice_launch_valid;
  logic [2:0]   slice_launch_warp;
  logic [43:0]  slice_launch_pc;
  logic [63:0]  warp_free;
  logic [7:0]   miss_valid;
  logic [7:0]   miss_ready;
  logic [327:0] miss_addr;
  logic [23:0]  miss_entry;
  logic [7:0]   miss_prefetch;
  logic [7:0]   fill_valid;
  logic [2:0]   fill_entry;
  logic [255:0] fill_data;
  logic [7:0]   fill_done;
  logic         prefetch_enable;
  logic [7:0]   invalidate_req;
  logic [7:0]   invalidate_ack;
  logic [7:0]   slice_busy;
  logic [7:0]   error_kind;
  logic [7:0]   count_issue;
  logic [7:0]   count_miss;
  logic [7:0]   count_stall;

  // Slices
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    ifu_slice u_slice (
      .clk_core         (clk_core),
      .rst_n            (slice_rst_n[slice]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in[4*slice +: 4]),
      .scan_out         (scan_out[4*slice +: 4]),
      .issue_valid      (issue_valid[slice]),
      .issue_ready      (issue_ready[slice]),
      .issue_data       (issue_data[128*slice +: 128]),
      .issue_warp       (issue_warp[3*slice +: 3]),
      .issue_first      (issue_first[slice]),
      .issue_last       (issue_last[slice]),
      .issue_end        (issue_end[slice]),
      .issue_empty      (issue_empty[slice]),
      .issue_dep_set    (issue_dep_set[8*slice +: 8]),
      .issue_redirected (issue_redirected[slice]),
      .redirect_valid   (redirect_valid[slice]),
      .redirect_warp    (redirect_warp[3*slice +: 3]),
      .redirect_pc      (redirect_pc[44*slice +: 44]),
      .release_valid    (release_valid[slice]),
      .release_warp     (release_warp[3*slice +: 3]),
      .release_dep      (release_dep[8*slice +: 8]),
      .release_end      (release_end[slice]),
      .launch_valid     (slice_launch_valid[slice]),
      .launch_warp      (slice_launch_warp),
      .launch_pc        (slice_launch_pc),
      .warp_free        (warp_free[8*slice +: 8]),
      .resident         (),
      .miss_valid       (miss_valid[slice]),
      .miss_ready       (miss_ready[slice]),
      .miss_addr        (miss_addr[41*slice +: 41]),
      .miss_entry       (miss_entry[3*slice +: 3]),
      .miss_prefetch    (miss_prefetch[slice]),
      .fill_valid       (fill_valid[slice]),
      .fill_entry       (fill_entry),
      .fill_data        (fill_data),
      .fill_done        (fill_done[slice]),
      .prefetch_enable  (prefetch_enable),
      .invalidate_req   (invalidate_req[slice]),
      .invalidate_ack   (invalidate_ack[slice]),
      .busy             (slice_busy[slice]),
      .error_kind       (error_kind[slice]),
      .count_issue      (count_issue[slice]),
      .count_miss       (count_miss[slice]),
      .count_stall      (count_stall[slice])
    );
  end

  // Chains of the top's own flops are stitched after synthesis
  assign scan_out[33:32] = 2'b00;

  // South request subtree: S0 and S1, then S2, and S3 with S4
  logic        link_01_valid;
  logic [23:0] link_01_beat;
  logic        link_01_credit;
  logic        link_012_valid;
  logic [23:0] link_012_beat;
  logic        link_012_credit;
  logic        link_34_valid;
  logic [23:0] link_34_beat;
  logic        link_34_credit;
  logic [1:0]  south_child_credit;
  logic        south_valid;
  logic [23:0] south_beat;
  logic        south_credit;

  ifu_request_node #(
    .INPUT_LINK (2'b00),
    .SLICE_0    (3'd0),
    .SLICE_1    (3'd1)
  ) u_node_01 (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid[1:0]),
    .miss_ready     (miss_ready[1:0]),
    .miss_addr      (miss_addr[81:0]),
    .miss_entry     (miss_entry[5:0]),
    .miss_prefetch  (miss_prefetch[1:0]),
    .child_valid    (2'b00),
    .child_beat     (48'd0),
    .child_credit   (),
    .parent_valid   (link_01_valid),
    .parent_beat    (link_01_beat),
    .parent_credit  (link_01_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  logic [1:0] node_012_credit;
  logic       node_012_ready;

  ifu_request_node #(
    .INPUT_LINK (2'b01),
    .SLICE_1    (3'd2),
    .WEIGHT_0   (2),
    .WEIGHT_1   (1)
  ) u_node_012 (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     ({miss_valid[2], 1'b0}),
    .miss_ready     ({miss_ready[2], node_012_ready}),
    .miss_addr      ({miss_addr[122:82], 41'd0}),
    .miss_entry     ({miss_entry[8:6], 3'd0}),
    .miss_prefetch  ({miss_prefetch[2], 1'b0}),
    .child_valid    ({1'b0, link_01_valid}),
    .child_beat     ({24'd0, link_01_beat}),
    .child_credit   (node_012_credit),
    .parent_valid   (link_012_valid),
    .parent_beat    (link_012_beat),
    .parent_credit  (link_012_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  assign link_01_credit = node_012_credit[0];

  ifu_request_node #(
    .INPUT_LINK (2'b00),
    .SLICE_0    (3'd3),
    .SLICE_1    (3'd4)
  ) u_node_34 (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid[4:3]),
    .miss_ready     (miss_ready[4:3]),
    .miss_addr      (miss_addr[204:123]),
    .miss_entry     (miss_entry[14:9]),
    .miss_prefetch  (miss_prefetch[4:3]),
    .child_valid    (2'b00),
    .child_beat     (48'd0),
    .child_credit   (),
    .parent_valid   (link_34_valid),
    .parent_beat    (link_34_beat),
    .parent_credit  (link_34_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  ifu_request_node #(
    .INPUT_LINK (2'b11),
    .WEIGHT_0   (3),
    .WEIGHT_1   (2)
  ) u_node_south (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (2'b00),
    .miss_ready     (),
    .miss_addr      (82'd0),
    .miss_entry     (6'd0),
    .miss_prefetch  (2'b00),
    .child_valid    ({link_34_valid, link_012_valid}),
    .child_beat     ({link_34_beat, link_012_beat}),
    .child_credit   (south_child_credit),
    .parent_valid   (south_valid),
    .parent_beat    (south_beat),
    .parent_credit  (south_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  assign link_012_credit = south_child_credit[0];
  assign link_34_credit = south_child_credit[1];

  // North request subtree: S5 and S6, then S7
  logic        link_56_valid;
  logic [23:0] link_56_beat;
  logic        link_56_credit;
  logic [1:0]  north_child_credit;
  logic        north_valid;
  logic [23:0] north_beat;
  logic        north_credit;
  logic        node_north_ready;

  ifu_request_node #(
    .INPUT_LINK (2'b00),
    .SLICE_0    (3'd5),
    .SLICE_1    (3'd6)
  ) u_node_56 (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid[6:5]),
    .miss_ready     (miss_ready[6:5]),
    .miss_addr      (miss_addr[286:205]),
    .miss_entry     (miss_entry[20:15]),
    .miss_prefetch  (miss_prefetch[6:5]),
    .child_valid    (2'b00),
    .child_beat     (48'd0),
    .child_credit   (),
    .parent_valid   (link_56_valid),
    .parent_beat    (link_56_beat),
    .parent_credit  (link_56_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  ifu_request_node #(
    .INPUT_LINK (2'b01),
    .SLICE_1    (3'd7),
    .WEIGHT_0   (2),
    .WEIGHT_1   (1)
  ) u_node_north (
    .clk            (clk_core),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .miss_valid     ({miss_valid[7], 1'b0}),
    .miss_ready     ({miss_ready[7], node_north_ready}),
    .miss_addr      ({miss_addr[327:287], 41'd0}),
    .miss_entry     ({miss_entry[23:21], 3'd0}),
    .miss_prefetch  ({miss_prefetch[7], 1'b0}),
    .child_valid    ({1'b0, link_56_valid}),
    .child_beat     ({24'd0, link_56_beat}),
    .child_credit   (north_child_credit),
    .parent_valid   (north_valid),
    .parent_beat    (north_beat),
    .parent_credit  (north_credit),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       ()
  );

  assign link_56_credit = north_child_credit[0];

  // Fill hub at the inner corner
  ifu_fill_hub u_hub (
    .clk               (clk_core),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_addr     (fill_req_addr),
    .fill_req_tag      (fill_req_tag),
    .fill_req_prefetch (fill_req_prefetch),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_tag      (fill_rsp_tag),
    .fill_rsp_data     (fill_rsp_data),
    .fill_rsp_credit   (fill_rsp_credit),
    .south_valid       (south_valid),
    .south_beat        (south_beat),
    .south_credit      (south_credit),
    .north_valid       (north_valid),
    .north_beat        (north_beat),
    .north_credit      (north_credit),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data)
  );

  // Warp dispatcher
  logic [7:0] slice_enable;
  logic       control_arrived;

  ifu_launch #(
    .WARPS (WARPS)
  ) u_launch (
    .clk                (clk_core),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_pc          (launch_pc),
    .launch_slice       (launch_slice),
    .launch_slot        (launch_slot),
    .slice_enable       (slice_enable),
    .control_arrived    (control_arrived),
    .warp_free          (warp_free),
    .slice_launch_valid (slice_launch_valid),
    .slice_launch_warp  (slice_launch_warp),
    .slice_launch_pc    (slice_launch_pc)
  );

  // Register block
  ifu_csr u_csr (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (top_rst_n),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .count_issue     (count_issue),
    .count_miss      (count_miss),
    .fill_done       (fill_done),
    .count_stall     (count_stall),
    .error_kind      (error_kind),
    .slice_busy      (slice_busy),
    .invalidate_ack  (invalidate_ack),
    .invalidate_req  (invalidate_req),
    .prefetch_enable (prefetch_enable),
    .slice_enable    (slice_enable),
    .control_arrived (control_arrived)
  );

endmodule
