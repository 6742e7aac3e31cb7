// Fill, prefetch, wake and clock hold cases

  // ------------------------------------------------------------------
  // Fill into the way of a hit that waits for the read stage

  // Launch a warp on a cold line Z while a long clause of another warp holds the read stage, and a third warp
  // hits line X of Z's set behind it. Both ways of the set are valid with X least recently used, so Z's fill
  // takes X's way. When the fill's first beat lands while the hit waits, the hit must replay rather than read
  // Z's beats as X. The gap before the last two launches is swept, so that some round meets the wait.
  localparam int WAITING_HIT_FIRST_GAP = 11;
  localparam int WAITING_HIT_ROUNDS = 13;

  task automatic fill_behind_waiting_hit();
    quad_address_t base;
    quad_address_t reading;
    int saved_latency_min;
    int saved_latency_max;
    int saved_ready_percent;
    int demands;
    write_control(9'h001);
    settle_control();
    saved_latency_min = latency_min;
    saved_latency_max = latency_max;
    saved_ready_percent = request_ready_percent;
    latency_min = 8;
    latency_max = 8;
    request_ready_percent = 100;

    // Place the long clause in set 31 and one set of lines X, Y and Z per round
    base = (upper_free + 44'h1000) & ~44'hFF;
    reading = line_clause(base + 44'd248);
    upper_free = base + 44'h400;
    launch_single(reading, "warm the long clause");
    wait_quiet(4000, "warm the long clause");

    demands = demand_from[0];
    for (int round = 0; round < WAITING_HIT_ROUNDS; round++) begin
      quad_address_t line_x;
      quad_address_t line_y;
      quad_address_t line_z;
      quad_address_t programs[$];
      line_x = base + 44'h100 + quad_address_t'(8 * round);
      line_y = base + 44'h200 + quad_address_t'(8 * round);
      line_z = base + 44'h300 + quad_address_t'(8 * round);
      write_clause(line_x + 44'd1, 2, 8'h0, 8'h0, 1, 32'(line_y - line_x));
      write_clause(line_y + 44'd1, 2, 8'h0, 8'h0, 2, 32'h0);
      write_clause(line_z + 44'd1, 2, 8'h0, 8'h0, 2, 32'h0);

      // Load X, then Y, which leaves X's way as the victim
      launch_single(line_x + 44'd1, "warm lines X and Y");
      wait_quiet(4000, "warm lines X and Y");

      // Miss on Z, then hold the read stage and hit X behind it
      launch_single(line_z + 44'd1, "warp on line Z");
      wait_cycles(WAITING_HIT_FIRST_GAP + round);
      programs.push_back(reading);
      programs.push_back(line_x + 44'd1);
      launch_burst(programs, "long clause and a hit behind it");
      wait_quiet(4000, "fill beside a waiting hit");
    end
    $display("cycle %0d: %0d rounds of a fill into the way of a waiting hit, %0d demand requests", cycle, WAITING_HIT_ROUNDS,
             demand_from[0] - demands);

    latency_min = saved_latency_min;
    latency_max = saved_latency_max;
    request_ready_percent = saved_ready_percent;
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Next-line probe behind a busy loader

  bit probe_watch = 0;
  int probe_slice = 0;
  line_address_t probe_line = '0;
  int probe_demands[2];
  int probe_prefetches[2];

  always @(posedge clk_core) begin
    if (probe_watch && fill_req_valid && fill_req_ready && int'(fill_req_tag[5:3]) == probe_slice) begin
      for (int step = 0; step < 2; step++) begin
        if (fill_req_addr == probe_line + line_address_t'(step)) begin
          if (fill_req_prefetch) probe_prefetches[step]++;
          else probe_demands[step]++;
        end
      end
    end
  end

  // Chain of marker clauses, eight to a line
  // A marker issues in one cycle but costs the loader a whole lookup, so warps on this chain keep the select
  // stage asking for work.
  function automatic quad_address_t marker_chain(int markers);
    quad_address_t base;
    base = allocate(markers + 1, 0, 0);
    for (int index = 0; index < markers; index++) begin
      bit last;
      last = index == markers - 1;
      write_clause(base + quad_address_t'(index), 0, 8'h0, 8'h0, last ? 2 : 1, last ? 32'h0 : 32'h1);
    end
    return base;
  endfunction

  // Let seven warps on the marker chain keep the loader busy while an eighth misses on a cold line
  // The probe of the next line waits behind the warp loads, and it must still be sent once, as a prefetch.
  task automatic probe_behind_busy_loader();
    quad_address_t chain;
    quad_address_t programs[$];
    int shortest;
    chain = marker_chain(16);

    // Warm every slice's L0
    write_control(9'h1FF);
    settle_control();
    for (int slice = 0; slice < SLICES; slice++) programs.push_back(chain);
    launch_burst(programs, "warm the marker chain");
    wait_quiet(8000, "warm the marker chain");

    for (int slice = 0; slice < SLICES; slice++) begin
      quad_address_t cold;
      write_control(9'h100 | 9'(1 << slice));
      settle_control();
      cold = allocate(16, 0, 0);
      write_clause(cold + 44'd1, 3, 8'h0, 8'h0, 2, 32'h0);
      probe_slice = slice;
      probe_line = cold[43:3];
      probe_demands = '{0, 0};
      probe_prefetches = '{0, 0};
      probe_watch = 1;
      programs.delete();
      for (int index = 0; index < SLOTS - 1; index++) programs.push_back(chain);
      programs.push_back(cold + 44'd1);
      launch_burst(programs, "marker chains and a cold warp");
      wait_quiet(8000, "marker chains and a cold warp");
      probe_watch = 0;
      $display("slice %0d: %0d demand and %0d prefetch requests for line %h, %0d and %0d for the next line", slice, probe_demands[0],
               probe_prefetches[0], probe_line, probe_demands[1], probe_prefetches[1]);
      if (probe_demands[0] != 1) fail($sformatf("slice %0d: %0d demand requests for line %h, expected 1", slice, probe_demands[0], probe_line));
      if (probe_prefetches[1] != 1 || probe_demands[1] != 0) begin
        fail($sformatf("slice %0d: %0d prefetch and %0d demand requests for line %h behind a busy loader, expected one prefetch", slice,
                       probe_prefetches[1], probe_demands[1], probe_line + 41'd1));
      end
    end
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Next-line probe across a prefetch disable

  bit late_probe_watch = 0;
  int late_probes[line_address_t];

  always @(posedge clk_core) begin
    if (late_probe_watch && fill_req_valid && fill_req_ready && fill_req_prefetch && fill_req_tag[5:3] == 3'd0) begin
      if (late_probes.exists(fill_req_addr)) late_probes[fill_req_addr]++;
    end
  end

  // Let looping warps keep slice 0's select stage busy while a warp misses on cold line X, so that the probe of
  // X + 1 waits. Prefetch is disabled delay cycles after that launch, and once the value is in effect a warp
  // misses on cold line Y. Y + 1 must not be prefetched. The probe of X + 1 may still leave.
  task automatic probe_across_disable(input int loops, input int delay, output bit first_sent, output bit second_sent);
    quad_address_t programs[$];
    quad_address_t finish;
    quad_address_t first;
    quad_address_t second;
    line_address_t first_next;
    line_address_t second_next;
    int first_slot;
    int second_slot;
    int since;
    write_control(9'h101);
    settle_control();

    // Write the loops, an ending clause in the first loop's line and a clause in each cold line
    // The ending clause must hit, because a miss of its own after the disable would also take the waiting probe.
    for (int index = 0; index < loops; index++) begin
      quad_address_t loop;
      loop = allocate(8, 0, 0);
      write_clause(loop, index % 3, 8'h0, 8'h0, 1, 32'h0);
      programs.push_back(loop);
    end
    finish = programs[0] + 44'd4;
    write_clause(finish, 1, 8'h0, 8'h0, 2, 32'h0);
    first = allocate(16, 0, 0) + 44'd1;
    write_clause(first, 3, 8'h0, 8'h0, 2, 32'h0);
    second = allocate(16, 0, 0) + 44'd1;
    write_clause(second, 3, 8'h0, 8'h0, 2, 32'h0);
    first_next = first[43:3] + 41'd1;
    second_next = second[43:3] + 41'd1;
    late_probes.delete();
    late_probes[first_next] = 0;
    late_probes[second_next] = 0;
    late_probe_watch = 1;

    // Start the loops, then miss on X and disable prefetch behind it
    launch_burst(programs, "looping warps");
    since = cycle;
    for (int slot = 0; slot < loops; slot++) begin
      while (warps[0][slot].taken < 4 && cycle - since < 400) @(posedge clk_core);
    end
    launch_queue.push_back(first);
    wait_launched(100, "warp on cold line X");
    first_slot = last_launch_slot;
    wait_cycles(delay);
    write_control(9'h001);
    settle_control();

    // Miss on Y with prefetch off, then end the loops
    launch_queue.push_back(second);
    wait_launched(100, "warp on cold line Y");
    second_slot = last_launch_slot;
    wait_ended(0, first_slot, since, 2000, "warp on cold line X");
    wait_ended(0, second_slot, since, 2000, "warp on cold line Y");
    for (int slot = 0; slot < loops; slot++) queue_redirect(0, slot, finish);
    wait_quiet(4000, "loops beside a prefetch disable");
    late_probe_watch = 0;

    first_sent = late_probes[first_next] != 0;
    second_sent = late_probes[second_next] != 0;
    if (second_sent) begin
      fail($sformatf("slice 0: line %h prefetched after a demand miss on line %h met with prefetch disabled (%0d loops, disable %0d cycles after the launch on line %h)",
                     second_next, second[43:3], loops, delay, first[43:3]));
    end
  endtask

  // Sweep the number of loops and the delay of the disable
  task automatic run_probe_across_disable();
    int first_sent;
    int second_sent;
    int rounds;
    rounds = 0;
    first_sent = 0;
    second_sent = 0;
    for (int loops = 2; loops <= 4; loops++) begin
      $display("cycle %0d: %0d looping warps, prefetch disabled 8 to 24 cycles after the miss", cycle, loops);
      for (int delay = 8; delay <= 24; delay += 4) begin
        bit first;
        bit second;
        probe_across_disable(loops, delay, first, second);
        rounds++;
        first_sent += first;
        second_sent += second;
      end
    end
    $display("cycle %0d: %0d rounds, line X + 1 prefetched in %0d and line Y + 1 in %0d", cycle, rounds, first_sent, second_sent);
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Wake order of warps of mixed generations

  bit mixed_watch = 0;
  int mixed_markers[SLICES][$];

  // Record the markers of every slice
  always @(posedge clk_core) begin
    if (mixed_watch && !core_in_reset()) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (issue_valid[slice] && issue_ready[slice] && issue_first[slice] && issue_empty[slice] && issue_redirected[slice]) begin
          mixed_markers[slice].push_back(int'(issue_warp[3*slice +: 3]));
        end
      end
    end
  end

  function automatic bit is_rotation(int slots[$]);
    if (slots.size() != SLOTS) return 0;
    for (int index = 0; index < SLOTS; index++) if (slots[index] != (slots[0] + index) % SLOTS) return 0;
    return 1;
  endfunction

  function automatic string slots_text(int slots[$]);
    string text;
    text = "";
    for (int index = 0; index < slots.size(); index++) text = {text, $sformatf(" %0d", slots[index])};
    return text;
  endfunction

  // Queue a redirect that waits for the warp's last marked quadword
  function automatic void redirect_after_mark(int slice, int slot, quad_address_t pc);
    redirect_t request;
    request.slot = slot;
    request.pc = pc;
    request.after_marked = 1;
    request.after_end = 0;
    request.gap = 0;
    redirect_queue[slice].push_back(request);
  endfunction

  function automatic bit redirects_waiting();
    for (int slice = 0; slice < SLICES; slice++) if (redirect_queue[slice].size() != 0) return 1;
    return 0;
  endfunction

  // Park all eight warps of every slice on one cold line with generations that differ by slot, and wake them
  // The cases start from a core reset. Each warp is launched on a spinning clause and redirected back to it
  // extra times by slot before a last redirect parks it on a marker, so that slots share a generation only
  // four apart in the first round and every warp's generation moves between rounds. Every woken load is a
  // replay, so the markers must leave in round-robin order from some slot.
  task automatic wake_mixed_generations(input quad_address_t spin, input quad_address_t line_start, input int round);
    quad_address_t programs[$];
    int since;
    for (int index = 0; index < SLICES * SLOTS; index++) programs.push_back(spin);
    launch_burst(programs, "spinning warps");
    since = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        while (warps[slice][slot].taken == 0 && cycle - since < 2000) @(posedge clk_core);
      end
    end

    // Spread the generations
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int step = 1; step < 4; step++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((round == 0 ? slot % 4 : slot % 2) >= step) redirect_after_mark(slice, slot, spin);
        end
      end
    end
    while (redirects_waiting() && cycle - since < 4000) @(posedge clk_core);

    // Park every warp on the shared line and wait for all of them to end
    slow_line_cycles[line_start[43:3]] = 200;
    for (int slice = 0; slice < SLICES; slice++) mixed_markers[slice].delete();
    mixed_watch = 1;
    since = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) redirect_after_mark(slice, slot, line_start + quad_address_t'(slot));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) wait_ended(slice, slot, since, 3000, "warp of mixed generation on a shared line");
    end
    wait_quiet(4000, "warps of mixed generations");
    mixed_watch = 0;
    slow_line_cycles.delete(line_start[43:3]);

    for (int slice = 0; slice < SLICES; slice++) begin
      $display("round %0d, slice %0d: markers in slots%s", round, slice, slots_text(mixed_markers[slice]));
      if (!is_rotation(mixed_markers[slice])) begin
        fail($sformatf("round %0d, slice %0d: woken markers left in slots%s, not in round-robin order", round, slice,
                       slots_text(mixed_markers[slice])));
      end
    end
  endtask

  task automatic run_mixed_generations();
    quad_address_t base;
    quad_address_t spin;
    quad_address_t finish;
    write_control(9'h0FF);
    settle_control();

    // Lay out the spin clause, the common successor and one line of markers for each round in their own sets
    base = (upper_free + 44'h1000) & ~44'hFF;
    spin = base + 44'd8;
    write_clause(spin, 1, 8'h0, 8'h0, 1, 32'h0);
    finish = line_clause(base + 44'd16);
    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        quad_address_t marker;
        marker = base + quad_address_t'(24 + 8 * round + slot);
        write_clause(marker, 0, 8'h0, 8'h0, 1, 32'(finish - marker));
      end
    end
    upper_free = base + 44'h100;
    for (int round = 0; round < 2; round++) wake_mixed_generations(spin, base + quad_address_t'(24 + 8 * round), round);
  endtask

  task automatic run_second_draw_control();
    engines_plain();
    wait_quiet(20000, "before the fill and wake cases");

    // Reset the core so that every warp's generation starts at zero
    pulse_core_reset(CORE_RESET_CYCLES);
    recover("core reset before the wake cases");
    $display("cycle %0d: wake order of warps with mixed generations", cycle);
    run_mixed_generations();
    $display("cycle %0d: a fill into the way of a hit that waits for the read stage", cycle);
    fill_behind_waiting_hit();
    $display("cycle %0d: next-line probe behind a busy loader", cycle);
    probe_behind_busy_loader();
    $display("cycle %0d: next-line probe of a miss met before prefetch is disabled, and a miss after it", cycle);
    run_probe_across_disable();
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Clock hold after the last busy term

  int hold_release_cycle = -1;
  int hold_slice = 0;

  always @(posedge clk_core) begin
    if (!core_in_reset() && release_valid[hold_slice] && release_end[hold_slice]) hold_release_cycle = cycle;
  end

  // Free a slice's only warp with its release_end, then launch again 0 to 2 cycles later
  // The release waits a cycle in its pin register, and the gate then stays enabled for four cycles, so a launch
  // that arrives 1 to 4 cycles after the release_end must still see a running slice.
  task automatic check_clock_hold();
    quad_address_t target;
    int stopped;
    int latency;
    int delay;
    bit seen[5];
    for (int slice = 0; slice < SLICES; slice++) begin
      write_control(9'(1 << slice));
      settle_control();
      hold_slice = slice;
      target = allocate(4, 0, 0);
      write_clause(target, 3, 8'h0, 8'h0, 2, 32'h0);
      launch_single(target, "warm the target");
      wait_quiet(4000, "warm the target");
      wait_cycles(40);
      launch_latency(slice, target, stopped);
      wait_quiet(4000, "launch into a stopped slice");
      seen = '{0, 0, 0, 0, 0};

      for (int gap = 0; gap < 3; gap++) begin
        int slot;
        int released;
        release_hold_slice = slice;
        launch_single(target, "warp to free");
        slot = last_launch_slot;
        wait_ended(slice, slot, cycle, 400, "warp to free");
        wait_cycles(40);

        // Send the held release_end, then launch gap cycles after it
        released = hold_release_cycle;
        release_hold_slice = -1;
        for (int index = 0; index < release_queue[slice].size(); index++) release_queue[slice][index].due = cycle + 1;
        while (hold_release_cycle == released) @(posedge clk_core);
        wait_cycles(gap);
        launch_latency(slice, target, latency);
        delay = last_launch_cycle - hold_release_cycle;
        wait_quiet(4000, "launch after a release_end");
        if (delay >= 1 && delay <= 4) begin
          seen[delay] = 1;
          if (latency != stopped - 1) begin
            fail($sformatf("slice %0d: launch %0d cycles after the last release_end issued after %0d cycles, expected the running slice's %0d",
                           slice, delay, latency, stopped - 1));
          end
        end
        $display("slice %0d: launch %0d cycles after the last release_end, first quadword after %0d cycles", slice, delay, latency);
      end
      for (int step = 2; step <= 4; step++) if (!seen[step]) fail($sformatf("slice %0d: no launch %0d cycles after release_end", slice, step));
    end
    write_control(9'h1FF);
    settle_control();
  endtask

  task automatic run_clock_hold();
    engines_plain();
    $display("cycle %0d: clock hold after the last warp of a slice is freed", cycle);
    check_clock_hold();
  endtask
