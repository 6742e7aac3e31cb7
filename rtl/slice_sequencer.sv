// Clause sequencer

module slice_sequencer #(
  parameter int WARPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // Commands from the pin registers
  input  logic               launch_valid,
  input  logic [2:0]         launch_warp,
  input  logic [43:0]        launch_pc,
  input  logic               redirect_valid,
  input  logic [2:0]         redirect_warp,
  input  logic [43:0]        redirect_pc,
  input  logic               release_valid,
  input  logic [2:0]         release_warp,
  input  logic [7:0]         release_dep,
  input  logic               release_end,

  // Warp starts and clause slots towards the prefetcher
  output logic               start_valid,
  output logic [2:0]         start_warp,
  output logic [43:0]        start_pc,
  output logic               start_redirect,
  output logic [WARPS*2-1:0] warp_gen,
  output logic [WARPS-1:0]   warp_resident,
  output logic               freed_valid,
  output logic [2:0]         freed_warp,
  input  logic               loaded_valid,
  input  logic [2:0]         loaded_warp,
  input  logic [1:0]         loaded_gen,
  input  logic               loaded_slot,
  input  logic [3:0]         loaded_count,
  input  logic [7:0]         loaded_wait,
  input  logic [7:0]         loaded_set,
  input  logic               loaded_end,

  // Clause buffer read address
  output logic               rd_en,
  output logic [2:0]         rd_warp,
  output logic               rd_slot,
  output logic [3:0]         rd_index,

  // Picked quadword in its read cycle
  input  logic               issue_credit,
  output logic               pick_valid,
  output logic [2:0]         pick_warp,
  output logic               pick_first,
  output logic               pick_last,
  output logic               pick_end,
  output logic               pick_empty,
  output logic [7:0]         pick_dep_set,
  output logic               pick_redirected,

  // Warp slots
  output logic [WARPS-1:0]   warp_free,
  output logic               busy
);

  // Warp state
  logic [WARPS-1:0]       resident_q;
  logic [WARPS-1:0][1:0]  gen_q;
  logic [WARPS-1:0][7:0]  busy_q;
  logic [WARPS-1:0]       cur_q;
  logic [WARPS-1:0][3:0]  index_q;
  logic [WARPS-1:0]       ended_q;
  logic [WARPS-1:0]       redirected_q;
  logic [WARPS-1:0]       ready_q;

  // Current and successor clause headers
  logic [WARPS-1:0]       current_full_q;
  logic [WARPS-1:0]       current_marker_q;
  logic [WARPS-1:0][3:0]  current_last_q;
  logic [WARPS-1:0][7:0]  current_wait_q;
  logic [WARPS-1:0][7:0]  current_set_q;
  logic [WARPS-1:0]       current_end_q;
  logic [WARPS-1:0]       successor_full_q;
  logic [WARPS-1:0]       successor_marker_q;
  logic [WARPS-1:0][3:0]  successor_last_q;
  logic [WARPS-1:0][7:0]  successor_wait_q;
  logic [WARPS-1:0][7:0]  successor_set_q;
  logic [WARPS-1:0]       successor_end_q;

  // Launch queue
  logic [1:0]        queue_valid_q;
  logic [1:0][2:0]   queue_warp_q;
  logic [1:0][43:0]  queue_pc_q;
  logic [1:0]        queue_valid_next;
  logic [1:0][2:0]   queue_warp_next;
  logic [1:0][43:0]  queue_pc_next;
  logic              redirect_taken;
  logic              launch_starting;
  logic              launch_redirected;
  logic              start_redirected;
  logic              queue_taken;
  logic              launch_held;

  // Clause-loaded event, registered on arrival
  logic        load_valid_q;
  logic [2:0]  load_warp_q;
  logic [1:0]  load_gen_q;
  logic        load_slot_q;
  logic [3:0]  load_count_q;
  logic [7:0]  load_wait_q;
  logic [7:0]  load_set_q;
  logic        load_end_q;

  // Round-robin pick
  logic [WARPS-1:0]  priority_q;
  logic [WARPS-1:0]  held_back;
  logic [WARPS-1:0]  blocked;
  logic [WARPS-1:0]  masked_ready;
  logic [WARPS-1:0]  candidates;
  logic [WARPS-1:0]  pick_onehot;
  logic [WARPS-1:0]  seen;
  logic              pick_now;

  // Per-warp decode
  logic [WARPS-1:0]       start_hit;
  logic [WARPS-1:0]       launch_hit;
  logic [WARPS-1:0]       end_hit;
  logic [WARPS-1:0]       load_hit;
  logic [WARPS-1:0]       load_current;
  logic [WARPS-1:0]       load_successor;
  logic [WARPS-1:0]       advance;
  logic [WARPS-1:0]       picked;
  logic [WARPS-1:0]       stay;
  logic [WARPS-1:0]       first_cur;
  logic [WARPS-1:0]       last_cur;
  logic [WARPS-1:0]       empty_cur;
  logic [WARPS-1:0]       end_cur;
  logic [WARPS-1:0]       full_cur;
  logic [WARPS-1:0]       full_other;
  logic [WARPS-1:0][7:0]  set_cur;
  logic [WARPS-1:0][7:0]  mask_cur;
  logic [WARPS-1:0][7:0]  mask_other;
  logic [WARPS-1:0][7:0]  busy_kept;
  logic [WARPS-1:0][7:0]  busy_picked;
  logic [WARPS-1:0]       ready_idle;
  logic [WARPS-1:0]       ready_more;
  logic [WARPS-1:0]       ready_successor;
  logic [WARPS-1:0]       ready_next;
  logic [7:0]             load_set_kept;
  logic [7:0]             load_mask;
  logic [3:0]             load_last;
  logic                   load_marker;
  logic [7:0]             resident_all;

  // Picked quadword fields
  logic        pick_end_clause;
  logic        pick_last_now;
  logic        pick_first_now;
  logic        pick_empty_now;
  logic        pick_redirected_now;
  logic [7:0]  pick_set_now;
  logic        freed_q;

  assign resident_all = 8'(resident_q);

  // Choose the start event
  // A launch that meets a redirect waits in the launch queue, because the
  // redirect pin register holds its command for one cycle only. A warp whose
  // launch start is being applied already counts as resident for a redirect,
  // and a redirect that arrives together with its warp's launch turns the
  // launch into a redirected one.
  assign launch_starting = start_valid & ~start_redirect & (start_warp == redirect_warp);
  assign redirect_taken = redirect_valid & (resident_all[redirect_warp] | launch_starting) & ~(release_valid & release_end & release_warp == redirect_warp);
  assign launch_redirected = redirect_valid & launch_valid & ~queue_valid_q[0] & (launch_warp == redirect_warp) & ~redirect_taken;
  assign queue_taken = ~redirect_taken & queue_valid_q[0];
  assign launch_held = launch_valid & (redirect_taken | queue_valid_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= redirect_taken | queue_valid_q[0] | launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_redirect <= redirect_taken;
    start_redirected <= redirect_taken | launch_redirected;
    if (redirect_taken || launch_redirected) begin
      start_warp <= redirect_warp;
      start_pc <= redirect_pc;
    end else if (queue_valid_q[0]) begin
      start_warp <= queue_warp_q[0];
      start_pc <= queue_pc_q[0];
    end else begin
      start_warp <= launch_warp;
      start_pc <= launch_pc;
    end
  end

  // Update the launch queue
  always_comb begin
    queue_valid_next = queue_valid_q;
    queue_warp_next = queue_warp_q;
    queue_pc_next = queue_pc_q;
    if (queue_taken) begin
      queue_valid_next = {1'b0, queue_valid_q[1]};
      queue_warp_next[0] = queue_warp_q[1];
      queue_pc_next[0] = queue_pc_q[1];
    end
    if (launch_held && !queue_valid_next[0]) begin
      queue_valid_next[0] = 1'b1;
      queue_warp_next[0] = launch_warp;
      queue_pc_next[0] = launch_pc;
    end else if (launch_held) begin
      queue_valid_next[1] = 1'b1;
      queue_warp_next[1] = launch_warp;
      queue_pc_next[1] = launch_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= 2'b00;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_warp_q <= queue_warp_next;
    queue_pc_q <= queue_pc_next;
  end

  // Hold back a warp whose redirect or release_end is being taken
  // Its ready flag was formed before the command arrived.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      held_back[w] = (redirect_valid & (redirect_warp == 3'(w))) | (start_valid & start_redirect & (start_warp == 3'(w))) | (release_valid & release_end & (release_warp == 3'(w)));
    end
  end

  // Pick the next ready warp after the last one picked
  // A held-back warp can still win the choice, and that cycle then picks
  // nothing. The mask stays off the path to the read address this way.
  assign masked_ready = ready_q & priority_q;
  assign candidates = (|masked_ready) ? masked_ready : ready_q;
  assign blocked = held_back | empty_cur;
  assign pick_now = (|ready_q) & issue_credit & ~(|(pick_onehot & held_back));

  always_comb begin
    seen = '0;
    for (int w = 0; w < WARPS; w++) begin
      pick_onehot[w] = candidates[w] & ~seen[w];
      if (w + 1 < WARPS) begin
        seen[w+1] = seen[w] | candidates[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (pick_now) begin
      for (int w = 0; w < WARPS; w++) begin
        priority_q[w] <= |(pick_onehot & (((WARPS)'(1) << w) - (WARPS)'(1)));
      end
    end
  end

  // Take in the clause-loaded event
  // The register keeps the loader's write address fan-out apart from the
  // sequencer's slot enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= loaded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_valid) begin
      load_warp_q <= loaded_warp;
      load_gen_q <= loaded_gen;
      load_slot_q <= loaded_slot;
      load_count_q <= loaded_count;
      load_wait_q <= loaded_wait;
      load_set_q <= loaded_set;
      load_end_q <= loaded_end;
    end
  end

  // Decode each warp's current clause
  // A clause is loaded into the current header when it fills the current
  // clause buffer slot, else into the successor header.
  assign load_set_kept = (load_count_q == 4'd0) ? 8'h00 : load_set_q;
  assign load_mask = load_wait_q | load_set_kept;
  assign load_last = load_count_q - 4'd1;
  assign load_marker = load_count_q == 4'd0;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      start_hit[w] = start_valid & (start_warp == 3'(w));
      launch_hit[w] = start_hit[w] & ~start_redirect;
      end_hit[w] = release_valid & release_end & resident_q[w] & (release_warp == 3'(w));
      load_hit[w] = load_valid_q & resident_q[w] & (load_warp_q == 3'(w)) & (load_gen_q == gen_q[w]);
      load_current[w] = load_hit[w] & (load_slot_q == cur_q[w]);
      load_successor[w] = load_hit[w] & (load_slot_q != cur_q[w]);
      picked[w] = pick_now & pick_onehot[w];
      stay[w] = resident_q[w] & ~start_hit[w] & ~end_hit[w];

      first_cur[w] = index_q[w] == 4'd0;
      empty_cur[w] = current_marker_q[w];
      last_cur[w] = current_marker_q[w] | (index_q[w] == current_last_q[w]);
      end_cur[w] = current_end_q[w];
      set_cur[w] = current_set_q[w];
      advance[w] = picked[w] & last_cur[w] & ~current_end_q[w];

      full_cur[w] = current_full_q[w] | load_current[w];
      full_other[w] = successor_full_q[w] | load_successor[w];
      mask_cur[w] = load_current[w] ? load_mask : (current_wait_q[w] | current_set_q[w]);
      mask_other[w] = load_successor[w] ? load_mask : (successor_wait_q[w] | successor_set_q[w]);

      busy_kept[w] = busy_q[w];
      if (release_valid && release_warp == 3'(w)) begin
        busy_kept[w] = busy_q[w] & ~release_dep;
      end
      busy_picked[w] = busy_kept[w];
      if (first_cur[w] && !empty_cur[w]) begin
        busy_picked[w] = busy_kept[w] | set_cur[w];
      end
    end
  end

  // Form next cycle's ready flags
  // Every term but the pick is ready before the pick settles, so the pick
  // only steers the last mux. A clause that has started runs on whatever
  // its own set mask made busy.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      ready_idle[w] = stay[w] & full_cur[w] & ~ended_q[w] & (~first_cur[w] | ((mask_cur[w] & busy_kept[w]) == 8'h00));
      ready_more[w] = stay[w];
      ready_successor[w] = stay[w] & ~end_cur[w] & full_other[w] & ((mask_other[w] & busy_picked[w]) == 8'h00);
      if (!picked[w]) begin
        ready_next[w] = ready_idle[w];
      end else if (last_cur[w]) begin
        ready_next[w] = ready_successor[w];
      end else begin
        ready_next[w] = ready_more[w];
      end
    end
  end

  // Update the warp state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_q <= '0;
      gen_q <= '0;
      busy_q <= '0;
      cur_q <= '0;
      index_q <= '0;
      ended_q <= '0;
      redirected_q <= '0;
      ready_q <= '0;
      current_full_q <= '0;
      successor_full_q <= '0;
    end else begin
      ready_q <= ready_next;
      for (int w = 0; w < WARPS; w++) begin
        resident_q[w] <= launch_hit[w] | (resident_q[w] & ~end_hit[w]);

        if (launch_hit[w]) begin
          busy_q[w] <= 8'h00;
        end else if (picked[w]) begin
          busy_q[w] <= busy_picked[w];
        end else begin
          busy_q[w] <= busy_kept[w];
        end

        if (start_hit[w]) begin
          gen_q[w] <= gen_q[w] + 2'd1;
          redirected_q[w] <= start_redirected;
        end else if (picked[w]) begin
          redirected_q[w] <= 1'b0;
        end

        if (start_hit[w] || end_hit[w]) begin
          current_full_q[w] <= 1'b0;
          successor_full_q[w] <= 1'b0;
          cur_q[w] <= 1'b0;
          index_q[w] <= 4'd0;
          ended_q[w] <= 1'b0;
        end else if (picked[w] && last_cur[w]) begin
          current_full_q[w] <= ~current_end_q[w] & full_other[w];
          successor_full_q[w] <= 1'b0;
          cur_q[w] <= cur_q[w] ^ ~current_end_q[w];
          index_q[w] <= 4'd0;
          ended_q[w] <= current_end_q[w];
        end else begin
          current_full_q[w] <= full_cur[w];
          successor_full_q[w] <= full_other[w];
          if (picked[w]) begin
            index_q[w] <= index_q[w] + 4'd1;
          end
        end
      end
    end
  end

  // Record each loaded clause header
  // The header keeps its last index and a marker flag rather than the count,
  // which takes a decrement and a compare off the pick.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (advance[w] && load_successor[w]) begin
        current_marker_q[w] <= load_marker;
        current_last_q[w] <= load_last;
        current_wait_q[w] <= load_wait_q;
        current_set_q[w] <= load_set_kept;
        current_end_q[w] <= load_end_q;
      end else if (advance[w]) begin
        current_marker_q[w] <= successor_marker_q[w];
        current_last_q[w] <= successor_last_q[w];
        current_wait_q[w] <= successor_wait_q[w];
        current_set_q[w] <= successor_set_q[w];
        current_end_q[w] <= successor_end_q[w];
      end else if (load_current[w]) begin
        current_marker_q[w] <= load_marker;
        current_last_q[w] <= load_last;
        current_wait_q[w] <= load_wait_q;
        current_set_q[w] <= load_set_kept;
        current_end_q[w] <= load_end_q;
      end
      if (load_successor[w] && !advance[w]) begin
        successor_marker_q[w] <= load_marker;
        successor_last_q[w] <= load_last;
        successor_wait_q[w] <= load_wait_q;
        successor_set_q[w] <= load_set_kept;
        successor_end_q[w] <= load_end_q;
      end
    end
  end

  // Drive the clause buffer address straight from the pick
  always_comb begin
    rd_warp = 3'd0;
    rd_slot = 1'b0;
    rd_index = 4'd0;
    pick_first_now = 1'b0;
    pick_last_now = 1'b0;
    pick_empty_now = 1'b0;
    pick_end_clause = 1'b0;
    pick_redirected_now = 1'b0;
    pick_set_now = 8'h00;
    for (int w = 0; w < WARPS; w++) begin
      rd_warp = rd_warp | ({3{pick_onehot[w]}} & 3'(w));
      rd_slot = rd_slot | (pick_onehot[w] & cur_q[w]);
      rd_index = rd_index | ({4{pick_onehot[w]}} & index_q[w]);
      pick_first_now = pick_first_now | (pick_onehot[w] & first_cur[w]);
      pick_last_now = pick_last_now | (pick_onehot[w] & last_cur[w]);
      pick_empty_now = pick_empty_now | (pick_onehot[w] & empty_cur[w]);
      pick_end_clause = pick_end_clause | (pick_onehot[w] & end_cur[w]);
      pick_redirected_now = pick_redirected_now | (pick_onehot[w] & redirected_q[w]);
      pick_set_now = pick_set_now | ({8{pick_onehot[w]}} & set_cur[w]);
    end
  end

  assign rd_en = (|ready_q) & issue_credit & ~(|(pick_onehot & blocked));

  // Carry the pick into the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_warp <= 3'd0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
      pick_end <= 1'b0;
      pick_empty <= 1'b0;
      pick_dep_set <= 8'h00;
      pick_redirected <= 1'b0;
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        pick_warp <= rd_warp;
        pick_first <= pick_first_now;
        pick_last <= pick_last_now;
        pick_end <= pick_last_now & pick_end_clause;
        pick_empty <= pick_empty_now;
        pick_dep_set <= pick_set_now;
        pick_redirected <= pick_redirected_now;
      end
    end
  end

  // Report a freed clause slot
  // The event leaves one cycle after the pick. A start of the same warp in
  // that cycle gives the prefetcher both slots anyway, so it drops the event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= 1'b0;
    end else begin
      freed_q <= pick_now & pick_last_now & ~pick_end_clause;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      freed_warp <= rd_warp;
    end
  end

  assign freed_valid = freed_q & ~(start_valid & start_warp == freed_warp);

  // Report warp slots
  assign warp_free = end_hit;
  assign warp_gen = gen_q;
  assign warp_resident = resident_q;
  assign busy = (|resident_q) | queue_valid_q[0];

endmodule
