// Clause loader

module slice_loader #(
  parameter int WARPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Sequencer
  input  logic                 start_valid,
  input  logic [2:0]           start_warp,
  input  logic [43:0]          start_pc,
  input  logic                 start_redirect,
  input  logic [WARPS*2-1:0]   warp_gen,
  input  logic [WARPS-1:0]     warp_resident,
  input  logic                 freed_valid,
  input  logic [2:0]           freed_warp,
  output logic                 loaded_valid,
  output logic [2:0]           loaded_warp,
  output logic [1:0]           loaded_gen,
  output logic                 loaded_slot,
  output logic [3:0]           loaded_count,
  output logic [7:0]           loaded_wait,
  output logic [7:0]           loaded_set,
  output logic                 loaded_end,

  // Clause buffer write port
  output logic [1:0]           wr_en,
  output logic [2:0]           wr_warp,
  output logic                 wr_slot,
  output logic [2:0]           wr_pair,
  output logic [255:0]         wr_data,

  // Miss request port
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [40:0]          miss_addr,
  output logic [2:0]           miss_entry,
  output logic                 miss_prefetch,

  // Status
  input  logic                 prefetch_enable,
  output logic                 count_miss,
  output logic                 error_kind,
  output logic                 busy,

  // L0 fill beats
  input  logic                 beat_valid,
  input  logic [2:0]           beat_entry,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic                 beat_way,
  output logic [40:0]          beat_line,
  output logic                 beat_poisoned,
  output logic                 beat_parity,
  input  logic                 invalidate_now,

  // L0 tag lookup
  output logic                 lookup_valid,
  output logic                 lookup_read,
  output logic [4:0]           lookup_read_set,
  output logic [4:0]           lookup_set,
  output logic [35:0]          lookup_tag,
  input  logic [1:0]           lookup_hit,
  output logic                 touch_valid,
  output logic [4:0]           touch_set,
  output logic                 touch_way,

  // L0 data read
  output logic                 read_valid,
  output logic                 read_way,
  output logic [4:0]           read_set,
  output logic [1:0]           read_pair,
  input  logic [255:0]         read_data,
  output logic                 active_valid,
  output logic                 active_way,
  output logic [4:0]           active_set
);

  // Clause fields that travel with a load between lines
  typedef struct packed {
    logic        known;
    logic [3:0]  count;
    logic [7:0]  wait_mask;
    logic [7:0]  set_mask;
    logic        is_end;
    logic        is_error;
    logic [43:0] next_address;
    logic [4:0]  header_low;
  } clause_t;

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_CONTINUE = 2'd1;
  localparam logic [1:0] KIND_PREFETCH = 2'd2;

  // Per-warp loader state
  logic [43:0]      clause_address [WARPS];
  logic [1:0]       free_slots [WARPS];
  logic [2:0]       park_entry [WARPS];
  logic [1:0]       park_gen [WARPS];
  logic [WARPS-1:0] write_slot;
  logic [WARPS-1:0] done;
  logic [WARPS-1:0] start_pending;
  logic [WARPS-1:0] start_by_redirect;
  logic [WARPS-1:0] in_flight;
  logic [WARPS-1:0] parked;
  logic [WARPS-1:0] park_any;
  logic [WARPS-1:0] replay;

  // Selection
  logic [WARPS-1:0] selectable;
  logic [WARPS-1:0] fresh;
  logic [WARPS-1:0] replay_mask;
  logic [WARPS-1:0] redirect_mask;
  logic [WARPS-1:0] launch_mask;
  logic [WARPS-1:0] successor_mask;
  logic [WARPS-1:0] class_mask;
  logic [WARPS-1:0] pick_mask;
  logic [WARPS-1:0] replay_pick;
  logic [WARPS-1:0] redirect_pick;
  logic [WARPS-1:0] launch_pick;
  logic [WARPS-1:0] successor_pick;
  logic [2:0]       pick_warp;
  logic [2:0]       last_pick;
  logic [2:0]       redirect_last;
  logic [2:0]       launch_last;
  logic [2:0]       successor_last;
  logic [2:0]       successor_from;
  logic             launch_due;
  logic             successor_due;
  logic [2:0]       last_pick_next;
  logic [2:0]       successor_last_next;
  logic             launch_due_next;
  logic             successor_due_next;
  logic             launch_first;
  logic             successor_first;
  logic             take_replay;
  logic             take_redirect;
  logic             take_launch;
  logic             take_successor;
  logic             pick_any;
  logic             select_valid;
  logic             select_go;
  logic [1:0]       select_kind;
  logic [2:0]       select_warp;
  logic [1:0]       select_gen;
  logic             select_slot;
  logic [43:0]      select_address;
  logic [43:0]      warp_address;
  logic             warp_slot;

  // Continuation of a load into its next line
  logic             continue_valid;
  logic [2:0]       continue_warp;
  logic [1:0]       continue_gen;
  logic             continue_slot;
  logic [40:0]      continue_line;
  clause_t          continue_clause;

  // Saved progress of a parked continuation
  logic             save_progress;
  logic             saved_release;
  logic             saved_valid;
  logic [2:0]       saved_warp;
  logic [40:0]      saved_line;
  clause_t          saved_clause;
  logic [WARPS-1:0] resume;
  logic             pick_resume;
  logic             select_warp_go;

  // Next-line prefetch
  logic             prefetch_queue;
  logic             prefetch_valid;
  logic [40:0]      prefetch_line;

  // Tag stage
  logic             tag_valid;
  logic [1:0]       tag_kind;
  logic [2:0]       tag_warp;
  logic [1:0]       tag_gen;
  logic             tag_slot;
  logic [43:0]      tag_address;
  clause_t          tag_clause;
  logic             tag_stale;
  logic             tag_dead;
  logic             select_dead;
  logic             tag_start;
  logic             tag_advance;
  logic             tag_ready;
  logic             tag_kill;
  logic [7:0]       queue_match;
  logic [7:0]       tag_match;

  // Hit stage
  logic             hit_valid;
  logic [1:0]       hit_kind;
  logic [2:0]       hit_warp;
  logic [1:0]       hit_gen;
  logic             hit_slot;
  logic [43:0]      hit_address;
  clause_t          hit_clause;
  logic             hit_hit;
  logic             hit_way;
  logic [7:0]       hit_match;
  logic             hit_killed;
  logic             hit_live;
  logic             hit_dead;
  logic             hit_start;
  logic             hit_kill_now;
  logic             hit_waiting;
  logic             hit_leave;
  logic             hit_to_read;
  logic             hit_replay;
  logic             hit_park;
  logic             hit_park_any;
  logic [2:0]       hit_entry;
  logic             hit_entry_ending;
  logic             hit_alloc;
  logic [40:0]      hit_following_line;
  logic [1:0]       hit_warp_gen;
  logic             ended_valid;
  logic [2:0]       ended_entry;

  // Miss queue
  logic [2:0]       alloc_entry;
  logic             free_any;
  logic             free_two;
  logic             queue_pending;

  // Read stage
  logic             read_busy;
  logic [2:0]       read_warp;
  logic [1:0]       read_gen;
  logic             read_slot;
  logic             read_first;
  logic [4:0]       read_line;
  logic [40:0]      read_following_line;
  logic             read_way_q;
  logic [1:0]       read_next;
  logic             read_line_done;
  logic [43:0]      read_header;
  clause_t          read_clause;
  logic [4:0]       read_last_odd;
  logic             read_flushed;
  logic             read_any;
  logic [4:0]       read_distance;
  logic [4:0]       read_next_line_distance;
  logic             read_need;
  logic             read_now;
  logic             read_hold_pending;
  logic             read_flush_now;
  logic             read_continues;
  logic             read_finish;
  logic             read_known;
  logic [3:0]       read_count;
  logic             read_last_pair;
  logic             read_flush_after;
  logic             read_finish_last;
  logic             read_finish_idle;
  logic             read_handed;
  logic             read_owes;
  logic             read_hand_blocked;
  logic             read_accept;
  logic             read_to_continue;
  logic             read_case_b;
  logic             read_dead;
  logic             read_start;
  logic             read_starved;
  logic             hold_requests;

  // Write stage
  logic             write_pair;
  logic             write_flush;
  logic [2:0]       write_warp;
  logic [1:0]       write_gen;
  logic             write_slot_q;
  logic [4:0]       write_distance;
  logic             write_header;
  logic             write_case_b;
  clause_t          write_clause;
  logic [127:0]     hold_data;
  logic             hold_valid;
  logic [4:0]       hold_distance;

  logic [127:0]     even_data;
  logic [127:0]     odd_data;
  logic [127:0]     header_data;
  logic [3:0]       decode_count;
  logic [7:0]       decode_wait;
  logic [7:0]       decode_set;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       decode_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             decode_end;
  logic             decode_error;
  logic [43:0]      decode_next;
  clause_t          decoded_clause;
  /* verilator lint_off UNUSEDSIGNAL */
  clause_t          write_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  clause_t          read_clause_next;

  logic [3:0]       write_count;
  logic [4:0]       odd_distance;
  logic [4:0]       bank0_distance;
  logic [4:0]       bank1_distance;
  logic             bank0_valid;
  logic             bank1_valid;
  logic [127:0]     bank0_data;
  logic [127:0]     bank1_data;
  logic [4:0]       pair_distance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]       pair_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             write_last;
  logic             write_live;
  logic             write_dead;
  logic             write_done;
  logic             any_write;
  logic [1:0]       write_enable_q;

  // Return the current generation of a warp
  function automatic logic [1:0] gen_of(input logic [WARPS*2-1:0] gens, input logic [2:0] warp);
    gen_of = 2'd0;
    for (int w = 0; w < WARPS; w++) begin
      if (warp == w[2:0]) begin
        gen_of = gens[2*w +: 2];
      end
    end
  endfunction

  // Return the first set bit after the last pick, wrapping round, as one-hot
  function automatic logic [WARPS-1:0] round_robin(input logic [WARPS-1:0] mask, input logic [2:0] last);
    logic [WARPS-1:0] upper;
    logic [WARPS-1:0] chosen;
    upper = '0;
    for (int w = 0; w < WARPS; w++) begin
      if (w[2:0] > last) begin
        upper[w] = mask[w];
      end
    end
    if (upper == '0) begin
      upper = mask;
    end
    chosen = upper & ~(upper - 1'b1);
    return chosen;
  endfunction

  // Test whether a distance from the header falls inside the clause
  function automatic logic inside_clause(input logic [4:0] distance, input logic [3:0] count);
    inside_clause = distance != 5'd0 && distance <= {1'b0, count};
  endfunction

  // Classify the warps that want the tag read
  for (genvar w = 0; w < WARPS; w++) begin : g_classify
    assign selectable[w] = warp_resident[w] && !in_flight[w];
    assign fresh[w] = selectable[w] && !done[w] && free_slots[w] != 2'd0 && !parked[w] && !park_any[w] && !replay[w];
    assign replay_mask[w] = selectable[w] && replay[w];
    assign redirect_mask[w] = fresh[w] && start_pending[w] && start_by_redirect[w];
    assign launch_mask[w] = fresh[w] && start_pending[w] && !start_by_redirect[w];
    assign successor_mask[w] = fresh[w] && !start_pending[w];
  end

  // Pick round robin within every class at once, then take the highest class
  // The classes are picked side by side and the winner drives a one-hot
  // mux, to keep the select stage short in front of the tag RAM address.
  assign replay_pick = round_robin(replay_mask, last_pick);
  assign redirect_pick = round_robin(redirect_mask, redirect_last);
  assign launch_pick = round_robin(launch_mask, launch_last);
  assign successor_pick = round_robin(successor_mask, successor_from);

  // Choose the class
  // A launch or successor class that a higher class has passed while it
  // waited is due and goes ahead of redirects, launches before successors.
  // A due successor pick goes on from the last successor pick. Woken replays
  // still come first.
  assign launch_first = launch_due && |launch_mask;
  assign successor_first = successor_due && |successor_mask;
  assign take_replay = |replay_mask;
  assign take_launch = !take_replay && (launch_first || (!successor_first && !(|redirect_mask) && |launch_mask));
  assign take_successor = !take_replay && !launch_first && (successor_first || (!(|redirect_mask) && !(|launch_mask)));
  assign take_redirect = !take_replay && !launch_first && !successor_first && |redirect_mask;

  always_comb begin
    if (take_replay) begin
      pick_mask = replay_pick;
    end else if (take_launch) begin
      pick_mask = launch_pick;
    end else if (take_successor) begin
      pick_mask = successor_pick;
    end else begin
      pick_mask = redirect_pick;
    end
  end

  assign class_mask = replay_mask | redirect_mask | launch_mask | successor_mask;
  assign pick_any = |class_mask;

  always_comb begin
    pick_warp = 3'd0;
    warp_address = '0;
    warp_slot = 1'b0;
    for (int w = 0; w < WARPS; w++) begin
      if (pick_mask[w]) begin
        pick_warp = pick_warp | w[2:0];
        warp_address = warp_address | clause_address[w];
        warp_slot = warp_slot | write_slot[w];
      end
    end
  end

  // Choose between a continuation, a warp load and a prefetch probe
  // A warp whose parked load kept its progress resumes at the line it missed.
  assign pick_resume = |(pick_mask & resume);

  always_comb begin
    select_valid = 1'b1;
    select_kind = pick_resume ? KIND_CONTINUE : KIND_LOAD;
    select_warp = pick_warp;
    select_gen = gen_of(warp_gen, pick_warp);
    select_slot = warp_slot;
    select_address = pick_resume ? {saved_line, 3'd0} : warp_address;
    if (continue_valid) begin
      select_kind = KIND_CONTINUE;
      select_warp = continue_warp;
      select_gen = continue_gen;
      select_slot = continue_slot;
      select_address = {continue_line, 3'd0};
    end else if (!pick_any) begin
      select_valid = prefetch_valid;
      select_kind = KIND_PREFETCH;
      select_address = {prefetch_line, 3'd0};
    end
  end

  // Skip the tag read while the last fill beat writes a tag
  assign select_go = select_valid && tag_ready && !beat_last;
  assign select_warp_go = select_go && !continue_valid && pick_any;
  assign lookup_read = select_go;
  assign lookup_read_set = select_address[7:3];

  // Move the pointers and mark a waiting class that a higher class passes
  always_comb begin
    last_pick_next = last_pick;
    successor_last_next = successor_last;
    launch_due_next = launch_due;
    successor_due_next = successor_due;
    if (select_warp_go) begin
      last_pick_next = pick_warp;
      if (take_successor) begin
        successor_last_next = pick_warp;
      end
      if (take_launch) begin
        launch_due_next = 1'b0;
      end else if (take_redirect && |launch_mask) begin
        launch_due_next = 1'b1;
      end
      if (take_successor) begin
        successor_due_next = 1'b0;
      end else if ((take_redirect || take_launch) && |successor_mask) begin
        successor_due_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 3'd0;
      redirect_last <= 3'd0;
      launch_last <= 3'd0;
      successor_last <= 3'd0;
      successor_from <= 3'd0;
      launch_due <= 1'b0;
      successor_due <= 1'b0;
    end else begin
      last_pick <= last_pick_next;
      successor_last <= successor_last_next;
      launch_due <= launch_due_next;
      successor_due <= successor_due_next;
      if (select_warp_go && take_redirect) begin
        redirect_last <= pick_warp;
      end
      if (select_warp_go && take_launch) begin
        launch_last <= pick_warp;
      end

      // Register the successors' pointer so that no mux stands in front of their pick
      successor_from <= successor_due_next ? successor_last_next : last_pick_next;
    end
  end

  // Hold the continuation until the tag read takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_valid <= 1'b0;
    end else if (read_to_continue) begin
      continue_valid <= 1'b1;
    end else if (select_go && select_kind == KIND_CONTINUE) begin
      continue_valid <= 1'b0;
    end else if (start_valid && start_warp == continue_warp) begin
      continue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_to_continue) begin
      continue_warp <= read_warp;
      continue_gen <= read_gen;
      continue_slot <= read_slot;
      continue_line <= read_following_line;
      continue_clause <= read_clause_next;
    end
  end

  // Keep the progress of one parked continuation
  // A load that misses on its second or third line resumes there once the
  // fill arrives. Without this, warps that thrash one set can evict the
  // first line of a clause each time its later line comes in. One register
  // serves the slice. It takes a new load in the cycle in which it is
  // released, and a load that finds it held restarts at its header.
  assign saved_release = (select_warp_go && pick_resume) || (start_valid && start_warp == saved_warp) || (warp_resident & (1 << saved_warp)) == '0;
  assign save_progress = hit_valid && hit_live && !hit_start && hit_kind == KIND_CONTINUE && (hit_park || hit_park_any || hit_replay) && (!saved_valid || saved_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
    end else if (save_progress) begin
      saved_valid <= 1'b1;
    end else if (saved_release) begin
      saved_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (save_progress) begin
      saved_warp <= hit_warp;
      saved_line <= hit_address[43:3];
      saved_clause <= hit_clause;
    end
  end

  // Hold one next-line prefetch
  // The line is loaded only with its valid, so a probe that waits from before
  // prefetch_enable fell keeps its own line.
  assign prefetch_queue = hit_alloc && hit_kind != KIND_PREFETCH && prefetch_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else if (prefetch_queue) begin
      prefetch_valid <= 1'b1;
    end else if (select_go && select_kind == KIND_PREFETCH) begin
      prefetch_valid <= 1'b0;
    end
  end

  assign hit_following_line = hit_address[43:3] + 41'd1;

  always_ff @(posedge clk) begin
    if (prefetch_queue) begin
      prefetch_line <= hit_following_line;
    end
  end

  // Tag stage
  assign tag_advance = !hit_valid || hit_leave;
  assign tag_ready = !tag_valid || tag_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else if (tag_ready) begin
      tag_valid <= select_go;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_ready) begin
      tag_kind <= select_kind;
      tag_warp <= select_warp;
      tag_gen <= select_gen;
      tag_slot <= select_slot;
      tag_address <= select_address;
      tag_clause <= continue_valid ? continue_clause : saved_clause;
    end
  end

  // Mark the loads of a warp that starts again
  // A start clears the warp's loads in every stage. They still move down the
  // pipeline, but they change no state and write nothing.
  assign select_dead = select_kind != KIND_PREFETCH && start_valid && start_warp == select_warp;
  assign tag_start = start_valid && start_warp == tag_warp;
  assign hit_start = start_valid && start_warp == hit_warp;
  assign read_start = start_valid && start_warp == read_warp;

  always_ff @(posedge clk) begin
    if (tag_ready) begin
      tag_dead <= select_dead;
    end else if (tag_start) begin
      tag_dead <= 1'b1;
    end
  end

  // Mark a held lookup whose tag output was overwritten by a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_stale <= 1'b0;
    end else if (tag_ready) begin
      tag_stale <= 1'b0;
    end else if (beat_last) begin
      tag_stale <= 1'b1;
    end
  end

  // Keep a stale tag read out of the parity check
  // The tag output then holds the old word of the fill's set, and its parity
  // must not drop a valid bit of the lookup's set.
  assign lookup_valid = tag_valid && !tag_stale;
  assign lookup_set = tag_address[7:3];
  assign lookup_tag = tag_address[43:8];

  // Replay a hit in a set whose fill starts now, or one met by an invalidate
  assign tag_kill = tag_stale || (|lookup_hit && ((beat_first && beat_line[4:0] == tag_address[7:3]) || invalidate_now));

  // Merge with a miss that the hit stage allocates in this cycle
  always_comb begin
    tag_match = queue_match;
    if (hit_alloc && hit_address[43:3] == tag_address[43:3]) begin
      tag_match[alloc_entry] = 1'b1;
    end
  end

  // Hit stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (tag_advance) begin
      hit_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_advance) begin
      hit_kind <= tag_kind;
      hit_warp <= tag_warp;
      hit_gen <= tag_gen;
      hit_slot <= tag_slot;
      hit_address <= tag_address;
      hit_clause <= tag_clause;
      hit_hit <= |lookup_hit;
      hit_way <= lookup_hit[1] && !lookup_hit[0];
      hit_match <= tag_match;
      hit_killed <= tag_kill;
    end else if (hit_kill_now) begin
      hit_killed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_advance) begin
      hit_dead <= tag_dead || (tag_start && tag_kind != KIND_PREFETCH);
    end else if (hit_start) begin
      hit_dead <= 1'b1;
    end
  end

  always_comb begin
    hit_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (hit_match[entry]) begin
        hit_entry = entry[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
    end else begin
      ended_valid <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    ended_entry <= beat_entry;
  end

  assign hit_warp_gen = gen_of(warp_gen, hit_warp);
  assign hit_live = hit_kind == KIND_PREFETCH || (!hit_dead && hit_gen == hit_warp_gen);

  // Replay a registered hit on the way that a fill takes now
  assign hit_kill_now = hit_hit && ((beat_first && beat_way == hit_way && beat_line[4:0] == hit_address[7:3]) || invalidate_now);

  // Wait for the read stage only with a live hit
  assign hit_waiting = hit_valid && hit_kind != KIND_PREFETCH && hit_live && hit_hit;
  assign hit_leave = !hit_waiting || read_accept || hit_killed;
  assign hit_to_read = hit_waiting && read_accept && !hit_killed && !hit_kill_now;

  // Park a miss on an entry, unless that entry is finishing its fill
  assign hit_entry_ending = (beat_last && beat_entry == hit_entry) || (ended_valid && ended_entry == hit_entry);

  always_comb begin
    hit_replay = 1'b0;
    hit_park = 1'b0;
    hit_park_any = 1'b0;
    hit_alloc = 1'b0;
    if (hit_valid && hit_live) begin
      if (hit_kind == KIND_PREFETCH) begin
        hit_alloc = !hit_killed && !hit_hit && hit_match == '0 && free_two;
      end else if (hit_killed) begin
        hit_replay = 1'b1;
      end else if (hit_hit) begin
        hit_replay = hit_leave && !hit_to_read;
      end else if (hit_match != '0) begin
        hit_replay = hit_entry_ending;
        hit_park = !hit_entry_ending;
      end else if (free_any) begin
        hit_alloc = 1'b1;
        hit_park = 1'b1;
      end else begin
        hit_park_any = 1'b1;
      end
    end
  end

  assign touch_valid = hit_to_read;
  assign touch_set = hit_address[7:3];
  assign touch_way = hit_way;

  // Hold new requests while woken loads wait or the read stage is starved
  // Back-to-back fill beats keep the data RAMs from the loader, and fills to
  // one set then evict each line before its woken loads read it. With new
  // requests held, the fill stream ends and the loader gets through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_starved <= 1'b0;
    end else begin
      read_starved <= read_busy && read_need && beat_valid;
    end
  end

  assign hold_requests = read_starved || |replay;

  slice_miss_queue u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_line    (tag_address[43:3]),
    .lookup_match   (queue_match),
    .alloc_valid    (hit_alloc),
    .alloc_line     (hit_address[43:3]),
    .alloc_prefetch (hit_kind == KIND_PREFETCH),
    .alloc_entry    (alloc_entry),
    .free_any       (free_any),
    .free_two       (free_two),
    .pending        (queue_pending),
    .beat_entry     (beat_entry),
    .beat_last      (beat_last),
    .beat_line      (beat_line),
    .beat_poisoned  (beat_poisoned),
    .beat_parity    (beat_parity),
    .invalidate_now (invalidate_now),
    .hold_requests  (hold_requests),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_entry     (miss_entry),
    .miss_prefetch  (miss_prefetch),
    .count_miss     (count_miss)
  );

  // Read stage
  assign read_case_b = !read_clause.header_low[0];
  assign read_distance = {read_line[1:0], read_next, 1'b0} - read_clause.header_low;
  assign read_next_line_distance = {read_line[1:0] + 2'd1, 3'd0} - read_clause.header_low;

  // Take the count from the header decoder in the cycle it arrives
  assign read_known = read_clause_next.known;
  assign read_count = read_clause_next.count;

  // Read a pair while the header is unknown or the pair holds part of the clause
  assign read_need = !read_line_done && (!read_known || read_distance <= {1'b0, read_count});
  assign read_now = read_busy && read_need && !beat_valid;

  // Leave with the last pair of the line, unless its odd quadword waits for a flush
  assign read_last_pair = read_next == 2'd3 || read_distance + 5'd2 > {1'b0, read_count};
  assign read_flush_after = read_case_b && inside_clause(read_distance + 5'd1, read_count);
  assign read_finish_last = read_now && read_known && read_last_pair && !read_flush_after;

  // Flush a held odd quadword before the load leaves the stage
  assign read_hold_pending = read_case_b && read_any && !read_flushed && inside_clause(read_last_odd, read_count);
  assign read_finish_idle = read_busy && !read_need && read_known && !read_hand_blocked;
  assign read_finish = read_finish_idle || read_finish_last;
  assign read_flush_now = read_finish_idle && read_hold_pending;
  assign read_accept = !read_busy || read_finish;
  assign read_continues = read_next_line_distance <= {1'b0, read_count};

  // Hand the next line on as soon as the count shows that the clause reaches it
  // Its lookup then overlaps the reads of this line. At a finish of the read
  // stage the pipeline advances and the select stage takes a held
  // continuation, so the register takes the new one in the same cycle.
  assign read_owes = read_busy && read_known && read_continues && !read_handed && !read_dead;
  assign read_to_continue = read_owes && (!continue_valid || read_finish) && !read_start;

  // Hold the finish of a load that still owes its next line in a last beat's cycle
  // The select stage skips that cycle, which would leave the register full.
  assign read_hand_blocked = read_owes && continue_valid && beat_last;

  assign read_valid = read_now;
  assign read_way = read_way_q;
  assign read_set = read_line[4:0];
  assign read_pair = read_next;
  assign active_valid = read_busy;
  assign active_way = read_way_q;
  assign active_set = read_line[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (read_accept) begin
      read_busy <= hit_to_read;
    end
  end

  // Fold the decoded header into the clause fields of the load
  always_comb begin
    read_clause_next = read_clause;
    if (write_pair && write_header) begin
      read_clause_next = decoded_clause;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept && hit_to_read) begin
      read_dead <= hit_start;
    end else if (read_start) begin
      read_dead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept && hit_to_read) begin
      read_warp <= hit_warp;
      read_gen <= hit_gen;
      read_slot <= hit_slot;
      read_way_q <= hit_way;
      read_line <= hit_address[7:3];
      read_following_line <= hit_following_line;
      read_header <= hit_address;
      read_first <= hit_kind == KIND_LOAD;
      read_next <= (hit_kind == KIND_LOAD) ? hit_address[2:1] : 2'd0;
      read_line_done <= 1'b0;
      read_handed <= 1'b0;
      read_any <= 1'b0;
      read_flushed <= 1'b0;
      read_last_odd <= 5'd0;
      if (hit_kind == KIND_LOAD) begin
        read_clause <= '0;
        read_clause.header_low <= hit_address[4:0];
      end else begin
        read_clause <= hit_clause;
      end
    end else begin
      read_clause <= read_clause_next;
      if (read_to_continue) begin
        read_handed <= 1'b1;
      end
      if (read_now) begin
        read_next <= read_next + 2'd1;
        read_line_done <= read_next == 2'd3;
        read_any <= 1'b1;
        read_flushed <= 1'b0;
        read_last_odd <= read_distance + 5'd1;
      end
      if (read_flush_now) begin
        read_flushed <= 1'b1;
      end
    end
  end

  // Pass each pair and flush to the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pair <= 1'b0;
      write_flush <= 1'b0;
    end else begin
      write_pair <= read_now;
      write_flush <= read_flush_now;
    end
  end

  always_ff @(posedge clk) begin
    write_warp <= read_warp;
    write_dead <= read_dead || read_start;
    write_gen <= read_gen;
    write_slot_q <= read_slot;
    write_distance <= read_distance;
    write_header <= read_first && !read_any;
    write_case_b <= read_case_b;
    write_clause <= read_clause_next;
  end

  // Decode the header quadword
  assign even_data = read_data[127:0];
  assign odd_data = read_data[255:128];
  assign header_data = write_case_b ? even_data : odd_data;

  slice_header_decode u_header_decode (
    .header       (header_data),
    .address      (read_header),
    .count        (decode_count),
    .wait_mask    (decode_wait),
    .set_mask     (decode_set),
    .kind         (decode_kind),
    .is_end       (decode_end),
    .is_error     (decode_error),
    .next_address (decode_next)
  );

  always_comb begin
    decoded_clause = write_clause;
    decoded_clause.known = 1'b1;
    decoded_clause.count = decode_count;
    decoded_clause.wait_mask = decode_wait;
    decoded_clause.set_mask = decode_set;
    decoded_clause.is_end = decode_end;
    decoded_clause.is_error = decode_error;
    decoded_clause.next_address = decode_next;
  end

  assign write_fields = (write_pair && write_header) ? decoded_clause : write_clause;
  assign write_count = write_fields.count;

  // Realign the pair into clause order
  // A clause whose header is even has its instructions on odd addresses, so
  // the odd quadword waits here for the even one of the next pair.
  assign odd_distance = write_distance + 5'd1;

  always_comb begin
    if (write_flush) begin
      bank0_data = hold_data;
      bank1_data = even_data;
      bank0_valid = hold_valid;
      bank1_valid = 1'b0;
      bank0_distance = hold_distance;
      bank1_distance = hold_distance + 5'd1;
      pair_distance = hold_distance;
    end else if (write_case_b) begin
      bank0_data = hold_data;
      bank1_data = even_data;
      bank0_valid = hold_valid;
      bank1_valid = inside_clause(write_distance, write_count);
      bank0_distance = hold_distance;
      bank1_distance = write_distance;
      pair_distance = write_distance;
    end else begin
      bank0_data = even_data;
      bank1_data = odd_data;
      bank0_valid = inside_clause(write_distance, write_count);
      bank1_valid = inside_clause(odd_distance, write_count);
      bank0_distance = write_distance;
      bank1_distance = odd_distance;
      pair_distance = write_distance;
    end
  end

  assign pair_index = pair_distance - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (write_flush) begin
      hold_valid <= 1'b0;
    end else if (write_pair && write_case_b) begin
      hold_valid <= inside_clause(odd_distance, write_count);
    end
  end

  always_ff @(posedge clk) begin
    if (write_pair && write_case_b) begin
      hold_data <= odd_data;
      hold_distance <= odd_distance;
    end
  end

  // Gate every write by the generation of the load
  assign any_write = (write_pair || write_flush) && (bank0_valid || bank1_valid);
  assign write_live = !write_dead && write_gen == gen_of(warp_gen, write_warp);
  assign write_last = (write_pair || write_flush)
                   && ((bank0_valid && bank0_distance == {1'b0, write_count})
                    || (bank1_valid && bank1_distance == {1'b0, write_count})
                    || (write_pair && write_header && write_count == 4'd0));
  assign write_done = write_last && write_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 2'b00;
      loaded_valid <= 1'b0;
      error_kind <= 1'b0;
    end else begin
      write_enable_q <= {bank1_valid, bank0_valid} & {2{any_write && write_live}};
      loaded_valid <= write_done;
      error_kind <= write_done && write_fields.is_error;
    end
  end

  // Check the generation again at the macro
  // A start in the cycle before the write has already advanced the
  // generation, so the registered enable alone could still write.
  assign wr_en = write_enable_q & {2{loaded_gen == gen_of(warp_gen, wr_warp)}};

  always_ff @(posedge clk) begin
    wr_warp <= write_warp;
    wr_slot <= write_slot_q;
    wr_pair <= pair_index[3:1];
    wr_data <= {bank1_data, bank0_data};
    loaded_warp <= write_warp;
    loaded_gen <= write_gen;
    loaded_slot <= write_slot_q;
    loaded_count <= write_count;
    loaded_wait <= write_fields.wait_mask;
    loaded_set <= write_fields.set_mask;
    loaded_end <= write_fields.is_end;
  end

  // Update the per-warp loader state
  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic started;
    logic picked;
    logic from_hit;
    logic completed;
    logic woken;

    assign started = start_valid && start_warp == w;
    assign picked = select_warp_go && pick_mask[w];
    assign from_hit = hit_valid && hit_live && hit_kind != KIND_PREFETCH && hit_warp == w;
    assign completed = write_done && write_warp == w;
    assign woken = beat_last && ((parked[w] && park_entry[w] == beat_entry) || park_any[w]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_slots[w] <= 2'd0;
        write_slot[w] <= 1'b0;
        done[w] <= 1'b0;
        start_pending[w] <= 1'b0;
        start_by_redirect[w] <= 1'b0;
        in_flight[w] <= 1'b0;
        parked[w] <= 1'b0;
        park_any[w] <= 1'b0;
        replay[w] <= 1'b0;
        resume[w] <= 1'b0;
      end else if (started) begin
        free_slots[w] <= 2'd2;
        write_slot[w] <= 1'b0;
        done[w] <= 1'b0;
        start_pending[w] <= 1'b1;
        start_by_redirect[w] <= start_redirect;
        resume[w] <= 1'b0;
        in_flight[w] <= 1'b0;
        parked[w] <= 1'b0;
        park_any[w] <= 1'b0;
        replay[w] <= 1'b0;
      end else if (!warp_resident[w]) begin
        start_pending[w] <= 1'b0;
        resume[w] <= 1'b0;
        in_flight[w] <= 1'b0;
        parked[w] <= 1'b0;
        park_any[w] <= 1'b0;
        replay[w] <= 1'b0;
      end else begin
        // Count clause slots
        // A warp has one load at a time, so a slot is taken when its load
        // completes rather than when it is selected, with the same effect.
        if (completed && !(freed_valid && freed_warp == w)) begin
          free_slots[w] <= free_slots[w] - 2'd1;
        end else if (!completed && freed_valid && freed_warp == w) begin
          free_slots[w] <= free_slots[w] + 2'd1;
        end

        // Track the load through the pipeline
        if (picked) begin
          in_flight[w] <= 1'b1;
          start_pending[w] <= 1'b0;
          replay[w] <= 1'b0;
          resume[w] <= 1'b0;
        end
        if (from_hit && save_progress) begin
          resume[w] <= 1'b1;
        end
        if (from_hit && (hit_replay || hit_park || hit_park_any)) begin
          in_flight[w] <= 1'b0;
          replay[w] <= hit_replay;
          parked[w] <= hit_park;
          park_any[w] <= hit_park_any;
        end
        if (completed) begin
          in_flight[w] <= 1'b0;
          write_slot[w] <= !write_slot[w];
          done[w] <= write_fields.is_end;
        end

        // Wake loads parked on a finished fill
        if (woken) begin
          parked[w] <= 1'b0;
          park_any[w] <= 1'b0;
          replay[w] <= park_gen[w] == warp_gen[2*w +: 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (started) begin
        clause_address[w] <= start_pc;
      end else if (completed) begin
        clause_address[w] <= write_fields.next_address;
      end
    end

    always_ff @(posedge clk) begin
      if (from_hit && hit_park) begin
        park_entry[w] <= hit_match != '0 ? hit_entry : alloc_entry;
      end
      if (from_hit && (hit_park || hit_park_any)) begin
        park_gen[w] <= hit_gen;
      end
    end
  end

  // Report work in progress to the clock control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= queue_pending || continue_valid || prefetch_valid || tag_valid || hit_valid || read_busy
           || write_pair || write_flush || loaded_valid || write_enable_q != 2'b00 || miss_valid || beat_valid
           || |(warp_resident & (fresh | replay | parked | park_any | in_flight));
    end
  end

endmodule
