// Register block

module ifu_csr (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic [7:0]  count_issue,
  input  logic [7:0]  count_miss,
  input  logic [7:0]  fill_done,
  input  logic [7:0]  count_stall,
  input  logic [7:0]  error_kind,
  input  logic [7:0]  slice_busy,
  input  logic [7:0]  invalidate_ack,
  output logic [7:0]  invalidate_req,
  output logic        prefetch_enable,
  output logic [7:0]  slice_enable,
  output logic        control_arrived
);

  localparam logic [31:0] ID_VALUE = 32'h1FB0_0008;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_INVALIDATE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERROR = 8'h04;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h05;

  // Register the port
  logic        req_q;
  logic        ack_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [8:0]  wdata_q;
  logic        port_clk;
  logic        access;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= csr_req;
      ack_q <= req_q;
    end
  end

  ifu_clock_gate u_port_gate (
    .clk         (clk_reg),
    .enable      (csr_req),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_q <= csr_write;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata[8:0];
  end

  assign access = req_q && !ack_q;
  assign csr_ack = ack_q;

  // Decode writes
  logic write_control;
  logic write_invalidate;
  logic write_error;
  logic write_snapshot;

  assign write_control = access && write_q && addr_q == ADDR_CONTROL;
  assign write_invalidate = access && write_q && addr_q == ADDR_INVALIDATE && wdata_q[0];
  assign write_error = access && write_q && addr_q == ADDR_ERROR && (|wdata_q[7:0]);
  assign write_snapshot = access && write_q && addr_q == ADDR_SNAPSHOT && wdata_q[0];

  // See the core's reset state
  logic core_running;
  logic core_in_reset;

  ifu_sync u_core_reset_sync (
    .clk (clk_reg),
    .d   (rst_core_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // Keep CONTROL
  logic [8:0] control_q;
  logic       control_clk;

  ifu_clock_gate u_control_gate (
    .clk         (clk_reg),
    .enable      (write_control || !rst_reg_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_reg_n) begin
      control_q <= 9'h1FF;
    end else begin
      control_q <= wdata_q[8:0];
    end
  end

  // Send the control set, queuing a write that comes during a transfer.
  // A reset of either side queues the whole set again. A transfer still open
  // when the core's reset is seen is dropped, because the core leaves reset
  // with no acknowledge and would take the held word as a new one.
  logic        control_pending;
  logic [7:0]  clear_pending;
  logic        control_req_q;
  logic        control_ack_sync;
  logic        control_idle;
  logic        control_start;
  logic [16:0] control_held;
  logic        held_clk;
  logic        control_core_ack;

  assign control_idle = !control_req_q && !control_ack_sync;
  assign control_start = control_pending && control_idle && !core_in_reset;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      control_pending <= 1'b1;
      clear_pending <= 8'd0;
      control_req_q <= 1'b0;
    end else begin
      control_pending <= (control_pending && !control_start) || write_control || write_error || core_in_reset;
      if (control_start) begin
        clear_pending <= write_error ? wdata_q[7:0] : 8'd0;
      end else if (write_error) begin
        clear_pending <= clear_pending | wdata_q[7:0];
      end
      control_req_q <= control_start || (control_req_q && !control_ack_sync && !core_in_reset);
    end
  end

  ifu_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (control_start),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    control_held <= {clear_pending, control_q};
  end

  ifu_sync u_control_ack_sync (
    .clk (clk_reg),
    .d   (control_core_ack),
    .q   (control_ack_sync)
  );

  // Take snapshots once the control channel is quiet, so an ERROR clear
  // reaches the core ahead of the copy. The copy counts as stale from a
  // register reset until a snapshot started after the last core reset.
  // A snapshot still open when the core's reset is seen is dropped and
  // started again after it.
  logic          snapshot_pending;
  logic          snapshot_req_q;
  logic          snapshot_ack_sync;
  logic          snapshot_start;
  logic          snapshot_drop;
  logic          snapshot_copy;
  logic          snapshot_clean;
  logic          stale_q;
  logic          snapshot_core_ack;
  logic [1023:0] core_counts;
  logic [7:0]    core_busy;
  logic [7:0]    core_error;

  assign snapshot_start = snapshot_pending && !snapshot_req_q && !snapshot_ack_sync && !control_pending && control_idle && !core_in_reset;
  assign snapshot_drop = snapshot_req_q && !snapshot_ack_sync && core_in_reset;
  assign snapshot_copy = snapshot_req_q && snapshot_ack_sync;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      snapshot_pending <= 1'b0;
      snapshot_req_q <= 1'b0;
      snapshot_clean <= 1'b0;
      stale_q <= 1'b1;
    end else begin
      snapshot_pending <= (snapshot_pending && !snapshot_start) || write_snapshot || snapshot_drop;
      snapshot_req_q <= snapshot_start || (snapshot_req_q && !snapshot_ack_sync && !core_in_reset);
      snapshot_clean <= (snapshot_clean || snapshot_start) && !core_in_reset;
      stale_q <= core_in_reset || (stale_q && !(snapshot_copy && snapshot_clean));
    end
  end

  ifu_sync u_snapshot_ack_sync (
    .clk (clk_reg),
    .d   (snapshot_core_ack),
    .q   (snapshot_ack_sync)
  );

  // Copy the held snapshot
  logic [1023:0] counts_copy;
  logic [7:0]    busy_copy;
  logic [7:0]    error_copy;
  logic          error_clk;

  for (genvar slice = 0; slice < 8; slice++) begin : g_copy
    logic         copy_clk;
    logic [127:0] counts;
    logic         busy;

    ifu_clock_gate u_copy_gate (
      .clk         (clk_reg),
      .enable      (snapshot_copy || !rst_reg_n),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_reg_n) begin
        counts <= 128'd0;
        busy <= 1'b0;
      end else begin
        counts <= core_counts[128*slice +: 128];
        busy <= core_busy[slice];
      end
    end

    assign counts_copy[128*slice +: 128] = counts;
    assign busy_copy[slice] = busy;
  end

  ifu_clock_gate u_error_gate (
    .clk         (clk_reg),
    .enable      (snapshot_copy || write_error || !rst_reg_n),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_reg_n) begin
      error_copy <= 8'd0;
    end else if (snapshot_copy) begin
      error_copy <= core_error;
    end else begin
      error_copy <= error_copy & ~wdata_q[7:0];
    end
  end

  // Invalidate handshake
  // A command still open when the core's reset is seen is dropped and sent
  // again after it.
  logic invalidate_pending;
  logic invalidate_command;
  logic invalidate_done_sync;
  logic invalidate_start;
  logic invalidate_drop;
  logic invalidate_core_done;

  assign invalidate_start = invalidate_pending && !invalidate_command && !invalidate_done_sync && !core_in_reset;
  assign invalidate_drop = invalidate_command && !invalidate_done_sync && core_in_reset;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      invalidate_pending <= 1'b0;
      invalidate_command <= 1'b0;
    end else begin
      invalidate_pending <= (invalidate_pending && !invalidate_start) || write_invalidate || invalidate_drop;
      invalidate_command <= invalidate_start || (invalidate_command && !invalidate_done_sync && !core_in_reset);
    end
  end

  ifu_sync u_invalidate_done_sync (
    .clk (clk_reg),
    .d   (invalidate_core_done),
    .q   (invalidate_done_sync)
  );

  // Read back
  logic        invalidate_busy;
  logic        control_busy;
  logic        snapshot_busy;
  logic [4:0]  counter_index;
  logic        counter_hit;
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic        rdata_clk;

  assign invalidate_busy = invalidate_pending || invalidate_command || invalidate_done_sync;
  assign control_busy = control_pending || !control_idle;
  assign snapshot_busy = snapshot_pending || snapshot_req_q || snapshot_ack_sync;
  assign counter_index = 5'(addr_q - 8'h10);
  assign counter_hit = addr_q >= 8'h10 && addr_q <= 8'h2F;

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {23'd0, control_q};
      ADDR_INVALIDATE: read_value = {31'd0, invalidate_busy};
      ADDR_STATUS: read_value = {20'd0, snapshot_busy, control_busy, stale_q, core_in_reset, busy_copy};
      ADDR_ERROR: read_value = {24'd0, error_copy};
      ADDR_SNAPSHOT: read_value = {31'd0, snapshot_busy};
      default: read_value = counter_hit ? counts_copy[32*counter_index +: 32] : 32'd0;
    endcase
  end

  ifu_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (access || !rst_reg_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_reg_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= write_q ? 32'd0 : read_value;
    end
  end

  assign csr_rdata = rdata_q;

  // Core side
  ifu_csr_core u_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .control_req        (control_req_q),
    .control_data       (control_held),
    .control_ack        (control_core_ack),
    .snapshot_req       (snapshot_req_q),
    .snapshot_ack       (snapshot_core_ack),
    .snapshot_counts    (core_counts),
    .snapshot_busy      (core_busy),
    .snapshot_error     (core_error),
    .invalidate_command (invalidate_command),
    .invalidate_done    (invalidate_core_done),
    .count_issue        (count_issue),
    .count_miss         (count_miss),
    .fill_done          (fill_done),
    .count_stall        (count_stall),
    .error_kind         (error_kind),
    .slice_busy         (slice_busy),
    .invalidate_ack     (invalidate_ack),
    .invalidate_req     (invalidate_req),
    .prefetch_enable    (prefetch_enable),
    .slice_enable       (slice_enable),
    .control_arrived    (control_arrived)
  );

endmodule
