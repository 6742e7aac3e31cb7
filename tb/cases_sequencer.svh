// Sequencer cases

  // ------------------------------------------------------------------
  // A release_end and a redirect of one warp in one cycle

  // Free an ended warp of slice 0, with or without a redirect of it in the same cycle, while another warp
  // launches. The release leaves delay cycles after the launch is queued. met is the cycle in which the
  // release reached the slice, counted from the cycle in which the launch reached it.
  task automatic release_end_at_launch(input quad_address_t holder, input quad_address_t entry, input int delay, input bit redirect,
                                       output int latency, output int met);
    int ended_slot;
    int slot;
    int release_seen;

    // Park a warp that has taken issue_end and holds its release_end
    release_hold_slice = 0;
    launch_single(holder, "ended warp");
    ended_slot = last_launch_slot;
    while (!warps[0][ended_slot].ended) @(posedge clk_core);
    release_hold_slice = -1;
    wait_cycles(10);

    // Launch a second warp, then send the release_end
    launch_queue.push_back(entry);
    repeat (delay) @(posedge clk_core);
    for (int index = 0; index < release_queue[0].size(); index++) begin
      if (release_queue[0][index].slot == ended_slot) release_queue[0][index].due = cycle;
    end
    if (redirect) queue_redirect(0, ended_slot, holder);

    // Time the release at the pins and the second warp's first quadword
    release_seen = -1;
    slot = -1;
    latency = -1;
    for (int count = 0; count < 400 && latency < 0; count++) begin
      @(posedge clk_core);
      if (release_seen < 0 && release_valid[0] && release_end[0]) begin
        release_seen = cycle;
        if (redirect && !(redirect_valid[0] && int'(redirect_warp[2:0]) == ended_slot)) fail("the redirect left apart from its warp's release_end");
      end
      if (slot < 0 && launch_queue.size() == 0) slot = last_launch_slot;
      if (slot >= 0 && issue_valid[0] && int'(issue_warp[2:0]) == slot) latency = cycle - last_launch_cycle;
    end
    if (latency < 0) fail($sformatf("slice 0 warp %0d: no quadword within 400 cycles of its launch", slot));
    met = release_seen - 1 - last_launch_cycle;
    wait_quiet(4000, "release_end beside a launch");
  endtask

  // A redirect that meets its warp's release_end is dropped, so it must not delay a launch that reaches the
  // slice in the same cycle. Each offset is run with the release_end alone and again with the redirect.
  task automatic run_release_end_redirect();
    quad_address_t holder;
    quad_address_t entry;
    int alone;
    int dropped;
    int met_alone;
    int met;
    bit aligned;
    $display("cycle %0d: release_end and a redirect of one warp in one cycle, beside a launch", cycle);
    engines_plain();
    write_control(9'h101);
    settle_control();
    holder = allocate(4, 0, 0);
    write_clause(holder, 2, 8'h0, 8'h0, 2, 32'h0);
    entry = allocate(6, 0, 0);
    write_clause(entry, 4, 8'h0, 8'h0, 2, 32'h0);
    launch_single(holder, "warm the ended warp's clause");
    wait_quiet(4000, "warm the ended warp's clause");
    launch_single(entry, "warm the launched clause");
    wait_quiet(4000, "warm the launched clause");

    aligned = 0;
    for (int delay = 0; delay < 4; delay++) begin
      release_end_at_launch(holder, entry, delay, 0, alone, met_alone);
      release_end_at_launch(holder, entry, delay, 1, dropped, met);
      $display("cycle %0d: release_end %0d cycles after the launch at the slice, first quadword %0d cycles after the launch alone and %0d with the redirect",
               cycle, met, alone, dropped);
      if (met != met_alone) fail($sformatf("release_end reached the slice at %0d and %0d, not in the same cycle of both runs", met_alone, met));
      if (met == 0) aligned = 1;
      if (dropped != alone) begin
        fail($sformatf("a dropped redirect moved a launched warp's first quadword from %0d to %0d cycles (release_end at %0d)", alone, dropped, met));
      end
    end
    if (!aligned) fail("no release_end with a redirect reached slice 0 in the cycle of a launch");
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Launches held behind a burst of redirects

  // Redirect six looping warps of slice 0 in consecutive cycles while two warps launch, the launches queued
  // lead cycles ahead of the redirects. met is the cycle in which the first launch reached the slice, counted
  // from the first redirect.
  task automatic launches_in_redirect_burst(input quad_address_t loop, input quad_address_t finish, input quad_address_t first,
                                            input quad_address_t second, input int lead, output int met);
    int loopers[$];
    int redirect_seen;
    int first_launch;
    int launch_step;
    int redirect_step;

    // Start six warps on a clause that branches to itself
    for (int index = 0; index < 6; index++) launch_queue.push_back(loop);
    wait_launched(200, "looping warps");
    @(posedge clk_core);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (warps[0][slot].active) loopers.push_back(slot);
    end
    if (loopers.size() != 6) fail($sformatf("%0d looping warps on slice 0, expected 6", loopers.size()));
    foreach (loopers[index]) begin
      while (warps[0][loopers[index]].taken == 0) @(posedge clk_core);
    end

    // Queue the launches and the redirects
    launch_step = lead > 0 ? 0 : -lead;
    redirect_step = lead > 0 ? lead : 0;
    redirect_seen = -1;
    first_launch = -1;
    for (int step = 0; step < 30; step++) begin
      if (step == launch_step) begin
        launch_queue.push_back(first);
        launch_queue.push_back(second);
      end
      if (step == redirect_step) foreach (loopers[index]) queue_redirect(0, loopers[index], finish);
      @(posedge clk_core);
      if (redirect_seen < 0 && redirect_valid[0]) redirect_seen = cycle;
      if (first_launch < 0 && step >= launch_step && launch_queue.size() < 2) first_launch = last_launch_cycle;
    end
    met = first_launch + 1 - redirect_seen;
    wait_quiet(4000, "launches behind redirects");
  endtask

  // A launch that meets a redirect waits in the slice, and one that arrives while it waits queues behind it.
  // Both warps must start on their own programs once the redirects stop.
  task automatic run_launches_behind_redirects();
    quad_address_t loop;
    quad_address_t finish;
    quad_address_t first;
    quad_address_t second;
    int met;
    bit both_held;
    $display("cycle %0d: two launches into slice 0 during six redirects in consecutive cycles", cycle);
    engines_plain();
    write_control(9'h101);
    settle_control();
    loop = allocate(6, 0, 0);
    write_clause(loop, 5, 8'h0, 8'h0, 1, 32'h0);
    finish = allocate(3, 0, 0);
    write_clause(finish, 2, 8'h0, 8'h0, 2, 32'h0);
    first = allocate(5, 0, 0);
    write_clause(first, 3, 8'h0, 8'h0, 2, 32'h0);
    second = allocate(6, 0, 0);
    write_clause(second, 4, 8'h0, 8'h0, 2, 32'h0);
    launch_single(finish, "warm the redirect target");
    wait_quiet(4000, "warm the redirect target");

    both_held = 0;
    for (int lead = -2; lead <= 2; lead++) begin
      launches_in_redirect_burst(loop, finish, first, second, lead, met);
      $display("cycle %0d: first launch at the slice %0d cycles after the first of six redirects", cycle, met);
      if (met >= 0 && met <= 2) both_held = 1;
    end
    if (!both_held) fail("no pair of launches reached slice 0 early enough in a redirect burst for both to wait");
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // A chain of short clauses among constant redirects

  localparam int CHAIN_CLAUSES = 120;
  localparam int CHAIN_SLICES = 4;

  // A warp with clear slots waits for the issue pick behind at most seven others, and each of its short
  // clauses needs one load. The bound leaves room for many loads of the other warps ahead of each of its own,
  // so only a select order that keeps passing the warp over misses it.
  localparam int CHAIN_WAIT_BOUND_CYCLES = 200;

  // Keep redirecting the looping warps of one slice, at most one a cycle
  // A warp becomes due once it has taken its marked quadword, and the warps take turns from the one after the
  // last redirected. Each goes to one of the loops at random.
  bit churning[CHAIN_SLICES];

  task automatic churn_redirects(input int slice, input int chain_slot, input quad_address_t targets[$]);
    int last;
    last = chain_slot;
    while (churning[slice]) begin
      @(posedge clk_core);
      if (redirect_queue[slice].size() != 0 || !churning[slice]) continue;
      for (int step = 1; step < SLOTS; step++) begin
        int slot;
        Warp warp;
        slot = (last + step) % SLOTS;
        warp = warps[slice][slot];
        if (slot == chain_slot || !warp.active || warp.redirect_pending || warp.taken == 0) continue;
        queue_redirect(slice, slot, targets[random_source.below(targets.size())]);
        last = slot;
        break;
      end
    end
  endtask

  // Run a chain of 120 clauses of 0 to 3 instructions in slot 2s + 1 of slices s = 0 to 3, from cached lines,
  // while the seven other warps of the slice loop on clauses of 0 to 2 instructions and are redirected among
  // those loops. The chain's warp must never wait longer than the bound for its next quadword. A slice that
  // misses the bound stops its redirects, so that the chain can end. Four slices keep the run short, because
  // the testbench walks a redirected loop a long way ahead.
  task automatic chain_among_redirects();
    quad_address_t loops[$];
    quad_address_t chain;
    quad_address_t finish;
    quad_address_t at;
    quad_address_t programs[$];
    int longest;
    int stopped;
    engines_plain();
    write_control(9'h100 | 9'((1 << CHAIN_SLICES) - 1));
    settle_control();

    // Lay out the chain from set 8, then seven loops and an ending clause in the two lines after it
    // The chain's 38 lines fill sets 8 to 13 twice and the loops take sets 14 and 15, so that every line stays
    // in the L0.
    chain = ((upper_free + 44'h1000) & ~44'hFF) + 44'h40;
    at = chain;
    for (int index = 0; index < CHAIN_CLAUSES; index++) begin
      bit last;
      last = index == CHAIN_CLAUSES - 1;
      write_clause(at, index % 4, 8'h0, 8'h0, last ? 2 : 0, 32'h0);
      at += quad_address_t'(1 + index % 4);
    end
    at = (at + 44'd7) & ~44'h7;
    for (int index = 0; index < SLOTS - 1; index++) begin
      loops.push_back(at);
      write_clause(at, index % 3, 8'h0, 8'h0, 1, 32'h0);
      at += quad_address_t'(1 + index % 3);
    end
    finish = at;
    write_clause(finish, 1, 8'h0, 8'h0, 2, 32'h0);
    upper_free = at + 44'h100;

    // Warm the loops and the chain in every slice
    for (int index = 0; index < CHAIN_SLICES * (SLOTS - 1); index++) programs.push_back(loops[index / CHAIN_SLICES]);
    launch_burst(programs, "warm the loops");
    for (int slice = 0; slice < CHAIN_SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) queue_redirect(slice, slot, finish);
    end
    wait_quiet(4000, "warm the loops");
    programs.delete();
    for (int slice = 0; slice < CHAIN_SLICES; slice++) programs.push_back(chain);
    launch_burst(programs, "warm the chain");
    wait_quiet(8000, "warm the chain");

    longest = 0;
    stopped = 0;
    begin
      bit missed[CHAIN_SLICES];
      int waited[CHAIN_SLICES];
      bit busy;

      // Give slot 2s + 1 of slice s the chain and the other slots the loops
      programs.delete();
      for (int index = 0; index < CHAIN_SLICES * SLOTS; index++) begin
        int slice;
        int slot;
        slice = index % CHAIN_SLICES;
        slot = index / CHAIN_SLICES;
        programs.push_back(slot == 2 * slice + 1 ? chain : loops[slot % (SLOTS - 1)]);
      end
      launch_burst(programs, "a chain among loops");
      for (int slice = 0; slice < CHAIN_SLICES; slice++) begin
        automatic int which = slice;
        churning[slice] = 1;
        fork
          churn_redirects(which, 2 * which + 1, loops);
        join_none
      end

      // Watch each chain until it ends
      for (int slice = 0; slice < CHAIN_SLICES; slice++) begin
        missed[slice] = 0;
        waited[slice] = 0;
      end
      busy = 1;
      while (busy) begin
        @(posedge clk_core);
        busy = 0;
        for (int slice = 0; slice < CHAIN_SLICES; slice++) begin
          Warp warp;
          int wait_now;
          warp = warps[slice][2 * slice + 1];
          if (warp.ended) continue;
          busy = 1;
          wait_now = cycle - warp.progress_cycle;
          if (wait_now > waited[slice]) waited[slice] = wait_now;
          if (!missed[slice] && wait_now > CHAIN_WAIT_BOUND_CYCLES) begin
            missed[slice] = 1;
            churning[slice] = 0;
            stopped++;
            fail($sformatf("slice %0d warp %0d: no quadword of its chain for %0d cycles after %0d quadwords, with the other warps redirected",
                           slice, 2 * slice + 1, wait_now, warp.taken));
          end
        end
      end

      // End the loops, each after the marked quadword of its last redirect
      for (int slice = 0; slice < CHAIN_SLICES; slice++) churning[slice] = 0;
      wait_cycles(2);
      for (int slice = 0; slice < CHAIN_SLICES; slice++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          redirect_t request;
          if (slot == 2 * slice + 1) continue;
          request.slot = slot;
          request.pc = finish;
          request.after_marked = 1;
          request.after_end = 0;
          request.gap = 0;
          redirect_queue[slice].push_back(request);
        end
        if (!missed[slice] && waited[slice] > longest) longest = waited[slice];
      end
      wait_quiet(8000, "a chain among loops");
    end
    $display("cycle %0d: %0d chains of %0d clauses among redirected loops, %0d waited over %0d cycles, the others at most %0d cycles",
             cycle, CHAIN_SLICES, CHAIN_CLAUSES, stopped, CHAIN_WAIT_BOUND_CYCLES, longest);
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // A redirect after issue_end and before release_end

  localparam int BESIDE_NONE = 0;
  localparam int BESIDE_END = 1;
  localparam int BESIDE_DEP = 2;

  // Count fill requests of a restart target's two lines
  int watch_slice = -1;
  line_address_t watch_line = '0;
  int watch_requests = 0;

  always @(posedge clk_core) begin
    if (watch_slice >= 0 && fill_req_valid && fill_req_ready && int'(fill_req_tag[5:3]) == watch_slice &&
        (fill_req_addr == watch_line || fill_req_addr == watch_line + 41'd1)) begin
      watch_requests++;
    end
  end

  // Write the new program of a restarted warp, three clauses over two lines. The second clause waits on
  // slot 2, which the old end clause left busy, and the third sets it again for the final release_end.
  function automatic quad_address_t restart_program();
    quad_address_t start;
    start = allocate(13, 0, 0);
    write_clause(start, 3, 8'h00, 8'h00, 0, 32'h0);
    write_clause(start + 44'd4, 4, 8'h04, 8'h10, 0, 32'h0);
    write_clause(start + 44'd9, 2, 8'h10, 8'h04, 2, 32'h0);
    return start;
  endfunction

  // Restart a warp of one slice that has taken issue_end and holds its release_end. Without another warp the
  // redirect leaves gap cycles after issue_end. Otherwise a second warp, ended or waiting on a held slot,
  // gets its release offset cycles after the redirect.
  task automatic restart_after_end(input int slice, input quad_address_t holder, input quad_address_t other, input quad_address_t target,
                                   input quad_address_t spare, input bit hit, input int beside, input int offset, input int gap);
    redirect_t request;
    int slot;
    int other_slot;
    int start;
    int end_cycle;
    int redirect_seen;
    int release_seen;
    int new_quads;
    int waited;
    string target_kind;
    string release_kind;
    string variant;

    // Park the warp on its held release_end, and the other warp where there is one
    release_hold_slice = slice;
    launch_single(holder, "warp to restart");
    slot = last_launch_slot;
    other_slot = -1;
    if (beside != BESIDE_NONE) begin
      launch_single(other, "warp released beside the redirect");
      other_slot = last_launch_slot;
    end
    request.slot = slot;
    request.pc = target;
    request.after_end = 1;
    request.gap = gap;
    if (beside == BESIDE_NONE) redirect_queue[slice].push_back(request);

    // Line up the redirect with the other warp's release
    if (beside != BESIDE_NONE) begin
      wait_ended(slice, slot, cycle, 1000, "warp to restart");
      if (beside == BESIDE_END) wait_ended(slice, other_slot, cycle, 1000, "ended warp beside the redirect");
      if (beside == BESIDE_DEP) begin
        while (warps[slice][other_slot].taken < 2) @(posedge clk_core);
      end
      release_hold_slice = -1;
      wait_cycles(10);
      start = cycle + 3;
      request.gap = start - warps[slice][slot].ended_cycle;
      redirect_queue[slice].push_back(request);
      for (int index = 0; index < release_queue[slice].size(); index++) begin
        if (release_queue[slice][index].slot == other_slot) release_queue[slice][index].due = start + offset;
      end
    end

    // Follow the redirect at the pins and the new program's first clause
    watch_slice = slice;
    watch_line = target[43:3];
    watch_requests = 0;
    redirect_seen = -1;
    release_seen = -1;
    new_quads = 0;
    for (waited = 0; waited < 1000 && new_quads < 3; waited++) begin
      @(posedge clk_core);
      if (redirect_seen < 0 && redirect_valid[slice] && int'(redirect_warp[3*slice +: 3]) == slot) begin
        redirect_seen = cycle;
        end_cycle = warps[slice][slot].ended_cycle;
        release_hold_slice = -1;
      end
      if (release_seen < 0 && other_slot >= 0 && release_valid[slice] && int'(release_warp[3*slice +: 3]) == other_slot) release_seen = cycle;
      new_quads = warps[slice][slot].taken - 3;
    end

    // Name the variant in every message
    target_kind = hit ? "hit" : "miss";
    release_kind = beside == BESIDE_END ? "release_end" : "release";
    if (beside == BESIDE_NONE) variant = $sformatf("slice %0d warp %0d, %s target, alone", slice, slot, target_kind);
    else variant = $sformatf("slice %0d warp %0d, %s target, %s of warp %0d %0d cycles after the redirect", slice, slot, target_kind, release_kind,
                             other_slot, offset);
    if (redirect_seen < 0) begin
      fail($sformatf("%s: the redirect never left the bench", variant));
    end else if (new_quads < 3) begin
      fail($sformatf("%s: a redirect after issue_end and before release_end must restart the warp, but %0d of its new first clause's 3 quadwords were taken in %0d cycles",
                     variant, new_quads, waited));
    end
    if (beside != BESIDE_NONE && release_seen - redirect_seen != offset) begin
      fail($sformatf("%s: the release reached the pins %0d cycles after the redirect, the case lost its aim", variant, release_seen - redirect_seen));
    end

    // The held slot keeps the restarted warp resident while a launch takes the lowest free slot
    for (int count = 0; count < 1000 && resident_in(slice) > 1; count++) @(posedge clk_core);
    wait_cycles(40);
    launch_single(spare, "launch beside a restarted warp");
    if (last_launch_slot == slot) fail($sformatf("%s: a launch took the slot of the restarted warp", variant));

    // Release the old end clause's slot, then let the new program end and free its slot
    for (int index = 0; index < release_queue[slice].size(); index++) begin
      if (release_queue[slice][index].slot == slot) release_queue[slice][index].due = cycle + 1;
    end
    wait_ended(slice, slot, cycle, 1000, "restarted warp");
    new_quads = warps[slice][slot].taken - 3;
    wait_quiet(4000, "restarted warp");
    if (new_quads != 9) fail($sformatf("%s: %0d quadwords of the new program taken, expected 9", variant, new_quads));
    if (hit && watch_requests != 0) fail($sformatf("%s: %0d requests for the target's lines, the case lost its L0 hit", variant, watch_requests));
    if (!hit && watch_requests == 0) fail($sformatf("%s: no request for the target's lines, the case lost its L0 miss", variant));
    watch_slice = -1;
    $display("cycle %0d: %s, redirect at the pins %0d cycles after issue_end, marked quadword %0d cycles after it", cycle, variant,
             redirect_seen - end_cycle, marked_cycle[slice][slot] - redirect_seen);

    // The later release_end must have freed the slot for the next launch
    launch_single(spare, "launch after a restarted warp");
    if (last_launch_slot != slot) fail($sformatf("%s: the next launch took slot %0d, not the freed slot", variant, last_launch_slot));
    wait_quiet(4000, "launch after a restarted warp");
  endtask

  // Restart ended warps on two slices, once into a resident line and once into a missing one, alone and beside
  // a release_end or a plain release of another warp
  task automatic run_restart_after_end();
    int slices[2] = '{0, 5};
    int restarts;
    restarts = redirects_after_end;
    engines_plain();
    foreach (slices[index]) begin
      int slice;
      quad_address_t holder;
      quad_address_t finished;
      quad_address_t waiting;
      quad_address_t spare;
      quad_address_t resident;
      slice = slices[index];
      $display("cycle %0d: redirects after issue_end and before release_end on slice %0d", cycle, slice);

      // Keep prefetch off, so that only a demand brings in a missing target
      write_control(9'(1 << slice));
      settle_control();
      holder = allocate(4, 0, 0);
      write_clause(holder, 3, 8'h00, 8'h04, 2, 32'h0);
      finished = allocate(3, 0, 0);
      write_clause(finished, 2, 8'h00, 8'h01, 2, 32'h0);
      waiting = allocate(6, 0, 0);
      write_clause(waiting, 2, 8'h00, 8'h02, 0, 32'h0);
      write_clause(waiting + 44'd3, 2, 8'h02, 8'h00, 2, 32'h0);
      spare = allocate(3, 0, 0);
      write_clause(spare, 2, 8'h00, 8'h00, 2, 32'h0);
      resident = restart_program();
      launch_single(resident, "warm the resident target");
      wait_quiet(4000, "warm the resident target");

      restart_after_end(slice, holder, holder, resident, spare, 1, BESIDE_NONE, 0, 0);
      restart_after_end(slice, holder, holder, restart_program(), spare, 0, BESIDE_NONE, 0, 0);
      restart_after_end(slice, holder, holder, resident, spare, 1, BESIDE_NONE, 0, 6);
      restart_after_end(slice, holder, holder, restart_program(), spare, 0, BESIDE_NONE, 0, 6);
      for (int offset = -1; offset <= 1; offset++) begin
        restart_after_end(slice, holder, finished, offset == 0 ? restart_program() : resident, spare, offset != 0, BESIDE_END, offset, 0);
        restart_after_end(slice, holder, waiting, offset == 0 ? resident : restart_program(), spare, offset == 0, BESIDE_DEP, offset, 0);
      end
    end
    if (redirects_after_end - restarts != 20) fail($sformatf("%0d redirects after issue_end, expected 20", redirects_after_end - restarts));
    write_control(9'h1FF);
    settle_control();
  endtask

  task automatic run_sequencer_cases();
    run_release_end_redirect();
    run_launches_behind_redirects();
    run_restart_after_end();
  endtask
