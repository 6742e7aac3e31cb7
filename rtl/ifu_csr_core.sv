// Register block, core side

module ifu_csr_core (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          control_req,
  input  logic [16:0]   control_data,
  output logic          control_ack,
  input  logic          snapshot_req,
  output logic          snapshot_ack,
  output logic [1023:0] snapshot_counts,
  output logic [7:0]    snapshot_busy,
  output logic [7:0]    snapshot_error,
  input  logic          invalidate_command,
  output logic          invalidate_done,

  input  logic [7:0]    count_issue,
  input  logic [7:0]    count_miss,
  input  logic [7:0]    fill_done,
  input  logic [7:0]    count_stall,
  input  logic [7:0]    error_kind,
  input  logic [7:0]    slice_busy,
  input  logic [7:0]    invalidate_ack,
  output logic [7:0]    invalidate_req,
  output logic          prefetch_enable,
  output logic [7:0]    slice_enable,
  output logic          control_arrived
);

  // Synchronize the register side's requests
  logic control_req_sync;
  logic snapshot_req_sync;
  logic invalidate_sync;

  ifu_sync u_control_sync (
    .clk (clk),
    .d   (control_req),
    .q   (control_req_sync)
  );

  ifu_sync u_snapshot_sync (
    .clk (clk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  ifu_sync u_invalidate_sync (
    .clk (clk),
    .d   (invalidate_command),
    .q   (invalidate_sync)
  );

  // Take the control set from the held data
  logic       control_ack_q;
  logic       control_capture;
  logic [7:0] error_clear;
  logic [8:0] control_q;
  logic       arrived_q;
  logic       control_clk;

  assign control_capture = control_req_sync && !control_ack_q;
  assign error_clear = control_capture ? control_data[16:9] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_ack_q <= 1'b0;
      arrived_q <= 1'b0;
    end else begin
      control_ack_q <= control_req_sync;
      arrived_q <= arrived_q || control_capture;
    end
  end

  ifu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_capture || !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      control_q <= 9'h1FF;
    end else begin
      control_q <= control_data[8:0];
    end
  end

  assign control_ack = control_ack_q;
  assign slice_enable = control_q[7:0];
  assign prefetch_enable = control_q[8];
  assign control_arrived = arrived_q;

  // Collect error flags
  logic [7:0] error_q;
  logic       error_clk;

  ifu_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((|error_kind) || (|error_clear) || !rst_n),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_q <= 8'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_kind;
    end
  end

  // Count events of each slice
  logic [1023:0] counts;

  for (genvar slice = 0; slice < 8; slice++) begin : g_count
    ifu_csr_counter u_issue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (count_issue[slice]),
      .count     (counts[128*slice +: 32])
    );

    ifu_csr_counter u_miss (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (count_miss[slice]),
      .count     (counts[128*slice + 32 +: 32])
    );

    ifu_csr_counter u_fill (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (fill_done[slice]),
      .count     (counts[128*slice + 64 +: 32])
    );

    ifu_csr_counter u_stall (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (count_stall[slice]),
      .count     (counts[128*slice + 96 +: 32])
    );
  end

  // Hold a snapshot for the register side.
  // The held copy has no reset and takes nothing during a core reset, so a
  // copy that the register side takes as the core enters reset stays whole.
  logic snapshot_ack_q;
  logic snapshot_capture;

  assign snapshot_capture = snapshot_req_sync && !snapshot_ack_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_req_sync;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_hold
    logic         hold_clk;
    logic [127:0] counts_held;
    logic         busy_held;
    logic         error_held;

    ifu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (snapshot_capture),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      counts_held <= counts[128*slice +: 128];
      busy_held <= slice_busy[slice];
      error_held <= error_q[slice];
    end

    assign snapshot_counts[128*slice +: 128] = counts_held;
    assign snapshot_busy[slice] = busy_held;
    assign snapshot_error[slice] = error_held;
  end

  assign snapshot_ack = snapshot_ack_q;

  // Invalidate every slice, each with its own acknowledge
  logic [7:0] invalidate_q;
  logic       invalidate_busy;
  logic       invalidate_done_q;
  logic       invalidate_start;
  logic       invalidate_finish;

  assign invalidate_start = invalidate_sync && !invalidate_busy && !invalidate_done_q;
  assign invalidate_finish = invalidate_busy && !(|invalidate_q) && !(|invalidate_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 8'd0;
      invalidate_busy <= 1'b0;
      invalidate_done_q <= 1'b0;
    end else begin
      if (invalidate_start) begin
        invalidate_q <= 8'hFF;
      end else begin
        invalidate_q <= invalidate_q & ~invalidate_ack;
      end
      invalidate_busy <= invalidate_start || (invalidate_busy && !invalidate_finish);
      invalidate_done_q <= invalidate_finish || (invalidate_done_q && invalidate_sync);
    end
  end

  assign invalidate_req = invalidate_q;
  assign invalidate_done = invalidate_done_q;

endmodule
