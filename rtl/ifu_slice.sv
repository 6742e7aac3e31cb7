// Brail-IFU slice

module ifu_slice #(
  parameter int WARPS = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Warp launch
  input  logic         launch_valid,
  input  logic [2:0]   launch_warp,
  input  logic [43:0]  launch_pc,
  output logic [7:0]   warp_free,
  output logic [7:0]   resident,

  // Issue port
  output logic         issue_valid,
  input  logic         issue_ready,
  output logic [127:0] issue_data,
  output logic [2:0]   issue_warp,
  output logic         issue_first,
  output logic         issue_last,
  output logic         issue_end,
  output logic         issue_empty,
  output logic [7:0]   issue_dep_set,
  output logic         issue_redirected,

  // Redirect and release from the engine
  input  logic         redirect_valid,
  input  logic [2:0]   redirect_warp,
  input  logic [43:0]  redirect_pc,
  input  logic         release_valid,
  input  logic [2:0]   release_warp,
  input  logic [7:0]   release_dep,
  input  logic         release_end,

  // Miss requests and fills
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [40:0]  miss_addr,
  output logic [2:0]   miss_entry,
  output logic         miss_prefetch,
  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [255:0] fill_data,
  output logic         fill_done,

  // Control and status
  input  logic         prefetch_enable,
  input  logic         invalidate_req,
  output logic         invalidate_ack,
  output logic         busy,
  output logic         error_kind,
  output logic         count_issue,
  output logic         count_miss,
  output logic         count_stall,

  // Test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic               gclk;
  logic               gclk_enable;
  logic               pin_gclk;
  logic               pin_enable;
  logic               rst_q;
  logic               issue_rst_n;

  // Pin registers
  logic [1:0]         launch_valid_q;
  logic [1:0][2:0]    launch_warp_q;
  logic [1:0][43:0]   launch_pc_q;
  logic               launch_pop;
  logic               launch_push_head;
  logic               launch_push_tail;
  logic               invalidate_req_q;
  logic [1:0]         redirect_valid_q;
  logic [1:0][2:0]    redirect_warp_q;
  logic [1:0][43:0]   redirect_pc_q;
  logic               redirect_pop;
  logic               redirect_push_head;
  logic               redirect_push_tail;
  logic               release_valid_q;
  logic [2:0]         release_warp_q;
  logic [7:0]         release_dep_q;
  logic               release_end_q;
  logic               prefetch_enable_q;

  // Sequencer and prefetcher
  logic               start_valid;
  logic [2:0]         start_warp;
  logic [43:0]        start_pc;
  logic               start_redirect;
  logic [WARPS*2-1:0] warp_gen;
  logic [WARPS-1:0]   warp_resident;
  logic               freed_valid;
  logic [2:0]         freed_warp;
  logic               loaded_valid;
  logic [2:0]         loaded_warp;
  logic [1:0]         loaded_gen;
  logic               loaded_slot;
  logic [3:0]         loaded_count;
  logic [7:0]         loaded_wait;
  logic [7:0]         loaded_set;
  logic               loaded_end;
  logic [WARPS-1:0]   warp_free_event;
  logic               warp_busy;
  logic               fetch_busy;
  logic               miss_event;
  logic               invalidate_done;

  // Clause buffer
  logic [1:0]         wr_en;
  logic [2:0]         wr_warp;
  logic               wr_slot;
  logic [2:0]         wr_pair;
  logic [255:0]       wr_data;
  logic               rd_en;
  logic [2:0]         rd_warp;
  logic               rd_slot;
  logic [3:0]         rd_index;
  logic [127:0]       rd_data;

  // Issue stage
  logic               issue_credit;
  logic               issue_busy;
  logic               pick_valid;
  logic [2:0]         pick_warp;
  logic               pick_first;
  logic               pick_last;
  logic               pick_end;
  logic               pick_empty;
  logic [7:0]         pick_dep_set;
  logic               pick_redirected;

  // Register the reset on the free-running clock
  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  // Launch, redirect, invalidate and prefetch enable pin registers
  // These run on the free-running clock behind their own gate, so a command
  // that reaches a gated slice is held and wakes it, and the prefetch enable
  // is never stale when the slice wakes. The launch and redirect stages hold
  // two entries because the gated logic takes its first edge two cycles
  // after a capture, and the engine can redirect a warp in that time.
  assign pin_enable = ~rst_q | launch_valid | launch_valid_q[0] | redirect_valid | redirect_valid_q[0] | (invalidate_req ^ invalidate_req_q) | (prefetch_enable ^ prefetch_enable_q);

  ifu_clock_gate u_pin_gate (
    .clk         (clk_core),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gclk        (pin_gclk)
  );

  // Pop each head when the slice clock takes it
  assign launch_pop = launch_valid_q[0] & gclk_enable;
  assign launch_push_head = launch_valid & (launch_pop ? ~launch_valid_q[1] : ~launch_valid_q[0]);
  assign launch_push_tail = launch_valid & ~launch_push_head;
  assign redirect_pop = redirect_valid_q[0] & gclk_enable;
  assign redirect_push_head = redirect_valid & (redirect_pop ? ~redirect_valid_q[1] : ~redirect_valid_q[0]);
  assign redirect_push_tail = redirect_valid & ~redirect_push_head;

  always_ff @(posedge pin_gclk) begin
    if (!rst_q) begin
      launch_valid_q <= 2'b00;
      redirect_valid_q <= 2'b00;
      invalidate_req_q <= 1'b0;
      prefetch_enable_q <= 1'b0;
    end else begin
      launch_valid_q[0] <= launch_push_head | (launch_pop ? launch_valid_q[1] : launch_valid_q[0]);
      launch_valid_q[1] <= launch_push_tail | (launch_valid_q[1] & ~launch_pop);
      redirect_valid_q[0] <= redirect_push_head | (redirect_pop ? redirect_valid_q[1] : redirect_valid_q[0]);
      redirect_valid_q[1] <= redirect_push_tail | (redirect_valid_q[1] & ~redirect_pop);
      invalidate_req_q <= invalidate_req;
      prefetch_enable_q <= prefetch_enable;
    end
  end

  always_ff @(posedge pin_gclk) begin
    if (launch_push_head) begin
      launch_warp_q[0] <= launch_warp;
      launch_pc_q[0] <= launch_pc;
    end else if (launch_pop) begin
      launch_warp_q[0] <= launch_warp_q[1];
      launch_pc_q[0] <= launch_pc_q[1];
    end
    if (launch_push_tail) begin
      launch_warp_q[1] <= launch_warp;
      launch_pc_q[1] <= launch_pc;
    end
  end

  always_ff @(posedge pin_gclk) begin
    if (redirect_push_head) begin
      redirect_warp_q[0] <= redirect_warp;
      redirect_pc_q[0] <= redirect_pc;
    end else if (redirect_pop) begin
      redirect_warp_q[0] <= redirect_warp_q[1];
      redirect_pc_q[0] <= redirect_pc_q[1];
    end
    if (redirect_push_tail) begin
      redirect_warp_q[1] <= redirect_warp;
      redirect_pc_q[1] <= redirect_pc;
    end
  end

  // Root clock gate
  slice_clock_ctrl u_clock_ctrl (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .reset_active    (~rst_q),
    .warp_busy       (warp_busy),
    .fetch_busy      (fetch_busy),
    .issue_busy      (issue_busy),
    .command_waiting (launch_valid_q[0] | redirect_valid_q[0] | release_valid_q),
    .invalidate_busy (invalidate_req_q | invalidate_done | invalidate_ack),
    .enable          (gclk_enable),
    .gclk            (gclk)
  );

  // Release pin registers
  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge gclk) begin
    release_warp_q <= release_warp;
    release_dep_q <= release_dep;
    release_end_q <= release_end;
  end

  // Status pin registers
  always_ff @(posedge gclk) begin
    if (!rst_q) begin
      warp_free <= 8'h00;
      resident <= 8'h00;
      busy <= 1'b0;
      count_miss <= 1'b0;
      invalidate_ack <= 1'b0;
    end else begin
      warp_free <= 8'(warp_free_event);
      resident <= 8'(warp_resident);
      busy <= warp_busy | fetch_busy;
      count_miss <= miss_event;
      invalidate_ack <= invalidate_done;
    end
  end

  slice_sequencer #(
    .WARPS (WARPS)
  ) u_sequencer (
    .clk             (gclk),
    .rst_n           (rst_q),
    .launch_valid    (launch_valid_q[0]),
    .launch_warp     (launch_warp_q[0]),
    .launch_pc       (launch_pc_q[0]),
    .redirect_valid  (redirect_valid_q[0]),
    .redirect_warp   (redirect_warp_q[0]),
    .redirect_pc     (redirect_pc_q[0]),
    .release_valid   (release_valid_q),
    .release_warp    (release_warp_q),
    .release_dep     (release_dep_q),
    .release_end     (release_end_q),
    .start_valid     (start_valid),
    .start_warp      (start_warp),
    .start_pc        (start_pc),
    .start_redirect  (start_redirect),
    .warp_gen        (warp_gen),
    .warp_resident   (warp_resident),
    .freed_valid     (freed_valid),
    .freed_warp      (freed_warp),
    .loaded_valid    (loaded_valid),
    .loaded_warp     (loaded_warp),
    .loaded_gen      (loaded_gen),
    .loaded_slot     (loaded_slot),
    .loaded_count    (loaded_count),
    .loaded_wait     (loaded_wait),
    .loaded_set      (loaded_set),
    .loaded_end      (loaded_end),
    .rd_en           (rd_en),
    .rd_warp         (rd_warp),
    .rd_slot         (rd_slot),
    .rd_index        (rd_index),
    .issue_credit    (issue_credit),
    .pick_valid      (pick_valid),
    .pick_warp       (pick_warp),
    .pick_first      (pick_first),
    .pick_last       (pick_last),
    .pick_end        (pick_end),
    .pick_empty      (pick_empty),
    .pick_dep_set    (pick_dep_set),
    .pick_redirected (pick_redirected),
    .warp_free       (warp_free_event),
    .busy            (warp_busy)
  );

  slice_prefetch #(
    .WARPS (WARPS)
  ) u_prefetch (
    .clk             (gclk),
    .rst_n           (rst_q),
    .prefetch_enable (prefetch_enable_q),
    .start_valid     (start_valid),
    .start_warp      (start_warp),
    .start_pc        (start_pc),
    .start_redirect  (start_redirect),
    .warp_gen        (warp_gen),
    .warp_resident   (warp_resident),
    .freed_valid     (freed_valid),
    .freed_warp      (freed_warp),
    .loaded_valid    (loaded_valid),
    .loaded_warp     (loaded_warp),
    .loaded_gen      (loaded_gen),
    .loaded_slot     (loaded_slot),
    .loaded_count    (loaded_count),
    .loaded_wait     (loaded_wait),
    .loaded_set      (loaded_set),
    .loaded_end      (loaded_end),
    .wr_en           (wr_en),
    .wr_warp         (wr_warp),
    .wr_slot         (wr_slot),
    .wr_pair         (wr_pair),
    .wr_data         (wr_data),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_done       (fill_done),
    .invalidate_req  (invalidate_req_q),
    .invalidate_ack  (invalidate_done),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_entry      (miss_entry),
    .miss_prefetch   (miss_prefetch),
    .count_miss      (miss_event),
    .error_kind      (error_kind),
    .busy            (fetch_busy)
  );

  slice_clause_buffer u_clause_buffer (
    .clk      (gclk),
    .wr_en    (wr_en),
    .wr_warp  (wr_warp),
    .wr_slot  (wr_slot),
    .wr_pair  (wr_pair),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_warp  (rd_warp),
    .rd_slot  (rd_slot),
    .rd_index (rd_index),
    .rd_data  (rd_data)
  );

  // Take the issue stage into reset straight from the pin as well
  // issue_valid then falls four cycles after rst_core_n falls at the top,
  // one cycle ahead of the rest of the slice.
  assign issue_rst_n = rst_q & rst_n;

  slice_issue u_issue (
    .clk              (gclk),
    .rst_n            (issue_rst_n),
    .pick_valid       (pick_valid),
    .pick_warp        (pick_warp),
    .pick_first       (pick_first),
    .pick_last        (pick_last),
    .pick_end         (pick_end),
    .pick_empty       (pick_empty),
    .pick_dep_set     (pick_dep_set),
    .pick_redirected  (pick_redirected),
    .rd_data          (rd_data),
    .credit           (issue_credit),
    .busy             (issue_busy),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_data       (issue_data),
    .issue_warp       (issue_warp),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_end        (issue_end),
    .issue_empty      (issue_empty),
    .issue_dep_set    (issue_dep_set),
    .issue_redirected (issue_redirected),
    .count_issue      (count_issue),
    .count_stall      (count_stall)
  );

  // Scan chains are stitched in layout
  assign scan_out = 4'b0000;

endmodule
