// Brail-IFU bench runs

  // ------------------------------------------------------------------
  // Program shapes

  function automatic Shape shape_hot();
    Shape shape;
    shape = new();
    shape.clauses_min = 3;
    shape.clauses_max = 5;
    shape.count_min = 8;
    shape.count_max = 15;
    shape.branch_percent = 0;
    shape.set_percent = 25;
    shape.wait_percent = 25;
    shape.gap_max = 2;
    shape.backward = 0;
    return shape;
  endfunction

  function automatic Shape shape_cold();
    Shape shape;
    shape = new();
    shape.clauses_min = 1;
    shape.clauses_max = 3;
    shape.count_min = 4;
    shape.count_max = 10;
    shape.branch_percent = 30;
    return shape;
  endfunction

  function automatic Shape shape_short();
    Shape shape;
    shape = new();
    shape.clauses_min = 2;
    shape.clauses_max = 3;
    shape.count_min = 8;
    shape.count_max = 15;
    shape.branch_percent = 20;
    shape.set_percent = 20;
    shape.wait_percent = 20;
    return shape;
  endfunction

  function automatic Shape shape_mixed();
    Shape shape;
    shape = new();
    shape.clauses_min = 1;
    shape.clauses_max = 8;
    shape.count_min = 1;
    shape.count_max = 15;
    shape.empty_percent = 10;
    shape.branch_percent = 30;
    shape.set_percent = 40;
    shape.wait_percent = 40;
    shape.reserved_percent = 5;
    return shape;
  endfunction

  // ------------------------------------------------------------------
  // Directed launches and redirects

  task automatic launch_single(input quad_address_t entry, input string what);
    quad_address_t programs[$];
    programs.push_back(entry);
    launch_burst(programs, what);
  endtask

  function automatic void queue_redirect(int slice, int slot, quad_address_t pc);
    redirect_t request;
    request.slot = slot;
    request.pc = pc;
    redirect_queue[slice].push_back(request);
  endfunction

  task automatic wait_request();
    while (!csr_req) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Launch feeder for steady traffic

  bit feeding = 0;
  quad_address_t hot_programs[$];
  int cold_every = 0;
  Shape feed_shape;

  task automatic build_hot_pool(input int programs);
    quad_address_t saved_upper;
    quad_address_t saved_lower;
    saved_upper = upper_free;
    saved_lower = lower_free;
    place_code(upper_free + 44'h10000);
    hot_programs.delete();
    for (int index = 0; index < programs; index++) hot_programs.push_back(make_program(shape_hot()));
    $display("cycle %0d: hot code spans %0d quadwords", cycle, int'(upper_free - lower_free));
    place_code(upper_free + 44'h10000);
  endtask

  // Keep the launch queue topped up until feeding stops
  task automatic start_feeder(input int every_cold, input Shape shape);
    cold_every = every_cold;
    feed_shape = shape;
    feeding = 1;
    fork
      begin
        int launched;
        launched = 0;
        while (feeding) begin
          @(posedge clk_core);
          while (feeding && launch_queue.size() < 4) begin
            launched++;
            if (hot_programs.size() != 0 && (cold_every == 0 || launched % cold_every != 0)) begin
              launch_queue.push_back(hot_programs[random_source.below(hot_programs.size())]);
            end else begin
              launch_queue.push_back(make_program(feed_shape));
            end
          end
        end
      end
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 0;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic engines_plain();
    for (int slice = 0; slice < SLICES; slice++) ready_mode[slice] = READY_ALWAYS;
    release_min = 1;
    release_max = 8;
    redirect_permille = 0;
    release_hold_slice = -1;
  endtask

  task automatic engines_random(input int percent);
    for (int slice = 0; slice < SLICES; slice++) ready_mode[slice] = READY_RANDOM;
    ready_percent = percent;
  endtask

  function automatic logic [8:0] random_control();
    logic [8:0] value;
    value = 9'(random_source.next());
    if (value[7:0] == 0) value[random_source.below(8)] = 1;
    return value;
  endfunction

  function automatic int enabled_count(logic [8:0] value);
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) total += value[slice];
    return total;
  endfunction

  // Launch two warps into each enabled slice from a quiet block, then drain
  task automatic burst_and_drain(input string what);
    quad_address_t programs[$];
    for (int index = 0; index < 2 * enabled_count(control_stable); index++) programs.push_back(make_program(shape_short()));
    launch_burst(programs, what);
    wait_quiet(4000, what);
  endtask

  // ------------------------------------------------------------------
  // Power workloads

  task automatic run_loaded(input int warm_cycles, input int window_cycles, input logic [8:0] enables, output int quads, output int slices);
    engines_plain();
    release_max = 6;
    latency_min = 8;
    latency_max = 24;
    request_ready_percent = 90;
    build_hot_pool(4);
    slices = enabled_count(enables);
    start_feeder(8, shape_cold());
    wait_cycles(warm_cycles);
    for (int slice = 0; slice < SLICES; slice++) begin
      measure_taken[slice] = 0;
      resident_cycles[slice] = 0;
      window_requests[slice] = 0;
      window_prefetches[slice] = 0;
    end
    measure_rate = 1;
    count_window = 1;
    $display("cycle %0d: measuring %0d cycles", cycle, window_cycles);
    wait_cycles(window_cycles);
    measure_rate = 0;
    count_window = 0;
    quads = sum(measure_taken);
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("slice %0d: %0d instruction quadwords, %0d demand and %0d prefetch requests, %0.1f warps resident on average", slice,
               measure_taken[slice], window_requests[slice], window_prefetches[slice], real'(resident_cycles[slice]) / window_cycles);
      if (enables[slice] && window_requests[slice] * 32 > window_cycles) begin
        fail($sformatf("slice %0d: the workload asked %0d lines in %0d cycles, above one per 32", slice, window_requests[slice], window_cycles));
      end
      if (enables[slice] && window_requests[slice] == 0) fail($sformatf("slice %0d: the workload had no miss stream", slice));
      if (!enables[slice] && measure_taken[slice] != 0) fail($sformatf("slice %0d issued while disabled", slice));
    end
    stop_feeder();
    wait_quiet(20000, "drain after load");
  endtask

  task automatic run_full_load();
    int quads;
    int slices;
    int window;
    real rate;
    real lowest;
    window = 4000;
    run_loaded(1500, window, 9'h1FF, quads, slices);
    $display("cycle %0d: eight slices issued in %0.2f%% of their cycles", cycle, 100.0 * quads / (real'(window) * slices));

    // Take the lowest slice's rate, since every slice must reach 98%
    lowest = 100.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      rate = 100.0 * measure_taken[slice] / real'(window);
      if (rate < 98.0) fail($sformatf("slice %0d: issue rate %0.2f%% is below 98%%", slice, rate));
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE issue_rate_pct %0.2f", lowest);
    check_counters("full load");
  endtask

  task automatic run_partial_load();
    int quads;
    int slices;
    real rate;
    write_control(9'h103);
    settle_control();
    run_loaded(1000, 3000, 9'h103, quads, slices);
    rate = 100.0 * quads / (3000.0 * slices);
    $display("cycle %0d: two slices issued in %0.2f%% of their cycles", cycle, rate);
    for (int slice = 2; slice < SLICES; slice++) begin
      if (launches_to[slice] != 0) fail($sformatf("slice %0d received launches while disabled", slice));
    end
    check_counters("partial load");
  endtask

  task automatic run_idle();
    logic [31:0] value;
    csr_expect(REG_ID, '1, ID_VALUE, "ID");
    wait_cycles(4000);
    if (sum(taken_count) != 0 || sum(requests_from) != 0) fail("the idle block issued or fetched");
    csr_read_register(REG_STATUS, value);
    $display("cycle %0d: idle STATUS %h", cycle, value);
  endtask

  // ------------------------------------------------------------------
  // Successor latency

  // Chain of clauses whose successors are resident by construction, marking the boundaries to measure
  function automatic quad_address_t successor_program(int clauses);
    quad_address_t headers[$];
    int counts[$];
    logic [7:0] waits[$];
    logic [7:0] sets[$];
    int measured[$];

    // A clause held by a late release leaves the loader time to make its successor resident (1), while a
    // successor behind a long clause depends on the loader's speed and is only reported (2)
    for (int index = 0; index < clauses; index++) begin
      if (random_source.below(3) == 0 || index + 5 > clauses) begin
        counts.push_back(15);
        waits.push_back(8'h0);
        sets.push_back(8'h0);
        measured.push_back(index > 0 ? 2 : 0);
      end else begin
        counts.push_back(15);
        waits.push_back(8'h0);
        sets.push_back(8'h10);
        measured.push_back(index > 0 ? 2 : 0);
        counts.push_back(random_source.range(1, 4));
        waits.push_back(8'h10);
        sets.push_back(8'h0);
        measured.push_back(0);
        counts.push_back(random_source.range(1, 4));
        waits.push_back(8'h0);
        sets.push_back(8'h20);
        measured.push_back(1);
        counts.push_back(random_source.range(1, 4));
        waits.push_back(8'h20);
        sets.push_back(8'h0);
        measured.push_back(0);
        counts.push_back(random_source.range(1, 15));
        waits.push_back(8'h0);
        sets.push_back(8'h0);
        measured.push_back(1);
        index += 4;
      end
    end
    foreach (counts[index]) headers.push_back(allocate(1 + counts[index], 9, 1));
    foreach (counts[index]) begin
      bit last;
      last = index == counts.size() - 1;
      write_clause(headers[index], counts[index], waits[index], sets[index], last ? 2 : 1,
                   last ? 32'h0 : 32'(headers[index + 1] - headers[index]));
      if (measured[index] != 0) gap_header[headers[index]] = 2'(measured[index]);
    end
    return headers[0];
  endfunction

  task automatic run_successor();
    quad_address_t entry;
    engines_plain();
    release_min = 30;
    release_max = 30;
    entry = successor_program(20);

    // Fill the slice's L0 first, so that only the clause buffers matter
    launch_single(entry, "successor warm-up");
    wait_quiet(4000, "successor warm-up");
    measure_gap = 1;
    for (int round = 0; round < 3; round++) begin
      launch_single(entry, "successor");
      wait_quiet(4000, "successor");
    end
    measure_gap = 0;
    $display("cycle %0d: %0d clause boundaries measured; behind 15-quadword clauses the largest gap was %0d cycles", cycle, gap_samples,
             largest_long_gap);
    $display("FIGURE successor_gap_cycles %0d", largest_gap);
    if (gap_samples == 0) fail("no clause boundary was measured");
    if (largest_gap > 4) fail($sformatf("a resident successor left %0d cycles after its predecessor", largest_gap));
    run_sequencer_cases();
  endtask

  // ------------------------------------------------------------------
  // Root clock gate

  // Count the cycles from a launch transfer to the warp's first quadword
  task automatic launch_latency(input int slice, input quad_address_t entry, output int latency);
    int slot;
    launch_queue.push_back(entry);
    while (launch_queue.size() != 0) @(posedge clk_core);
    slot = last_launch_slot;
    latency = -1;
    for (int count = 0; count < 400 && latency < 0; count++) begin
      @(posedge clk_core);
      if (issue_valid[slice] && int'(issue_warp[3*slice +: 3]) == slot) latency = cycle - last_launch_cycle;
    end
    if (latency < 0) fail($sformatf("slice %0d warp %0d: no quadword within 400 cycles of its launch", slice, slot));
  endtask

  // A stopped slice takes its first gated edge two cycles after it captures a launch, one cycle later than a
  // running slice does, so the first quadword must leave exactly one cycle later. A root gate that never
  // closes issues at the running slice's latency.
  task automatic check_root_gate();
    quad_address_t holder;
    quad_address_t target;
    int stopped;
    int running;
    int slot;
    for (int slice = 0; slice < SLICES; slice++) begin
      write_control(9'(1 << slice));
      settle_control();

      // Bring both programs into the slice's L0, with prefetch off
      holder = allocate(6, 0, 0);
      write_clause(holder, 2, 8'h0, 8'h40, 0, 32'h0);
      write_clause(holder + 44'd3, 2, 8'h40, 8'h0, 2, 32'h0);
      target = allocate(4, 0, 0);
      write_clause(target, 3, 8'h0, 8'h0, 2, 32'h0);
      launch_single(holder, "warm the holder");
      wait_quiet(4000, "warm the holder");
      launch_single(target, "warm the target");
      wait_quiet(4000, "warm the target");

      // Launch into the stopped slice
      wait_cycles(40);
      launch_latency(slice, target, stopped);
      wait_quiet(4000, "launch into a stopped slice");

      // Hold a warp on its release to keep the clock running, then launch again
      release_hold_slice = slice;
      launch_single(holder, "held warp");
      slot = last_launch_slot;
      while (warps[slice][slot].taken < 2) @(posedge clk_core);
      wait_cycles(40);
      launch_latency(slice, target, running);
      release_hold_slice = -1;
      foreach (release_queue[slice][index]) release_queue[slice][index].due = cycle + 1;
      wait_quiet(4000, "launch into a running slice");

      $display("slice %0d: first quadword %0d cycles after a launch into the stopped slice, %0d into the running slice", slice, stopped,
               running);
      if (stopped != running + 1) begin
        fail($sformatf("slice %0d: launch latency %0d stopped and %0d running, expected one cycle more when stopped", slice, stopped,
                       running));
      end
    end
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Gated slices, misses, merges and the L0

  // Redirect one warp around an L0 set until told to stop, then send it to an ending clause
  bit storm_running = 0;
  bit storm_reaches_a = 0;
  int storm_active = 0;
  int storm_redirects = 0;
  int storm_shortest = 0;
  int storm_longest = 0;
  int storm_period_sum = 0;
  int storm_periods = 0;

  task automatic redirect_storm(input int slice, input int slot, input quad_address_t line_a, input quad_address_t line_b,
                                input quad_address_t line_c, input quad_address_t finish);
    int last;
    quad_address_t pc;
    storm_active++;
    last = -1;
    pc = line_b;
    while (warps[slice][slot].taken == 0) @(posedge clk_core);
    forever begin
      int since;
      int period;

      // The marked quadword of the last redirect must be taken before the next one
      since = cycle;
      while (warps[slice][slot].redirect_pending) begin
        @(posedge clk_core);
        if (cycle - since > 2000) begin
          fail($sformatf("slice %0d warp %0d: no issue_redirected quadword within 2000 cycles of its redirect", slice, slot));
          storm_active--;
          return;
        end
      end
      period = random_source.range(4, 5);
      while (last >= 0 && cycle < last + period) @(posedge clk_core);
      if (!storm_running) break;

      // Visit C and B, and A as well once the other warp waits on it
      if (pc == line_b) pc = line_c;
      else if (pc == line_c && storm_reaches_a) pc = line_a + 44'd4;
      else pc = line_b;
      queue_redirect(slice, slot, pc);
      while (redirect_queue[slice].size() != 0) @(posedge clk_core);
      if (last >= 0) begin
        period = cycle - last;
        if (storm_periods == 0 || period < storm_shortest) storm_shortest = period;
        if (period > storm_longest) storm_longest = period;
        storm_period_sum += period;
        storm_periods++;
      end
      last = cycle;
      storm_redirects++;
    end
    queue_redirect(slice, slot, finish);
    storm_active--;
  endtask

  task automatic run_gated();
    int lru_steps[6];
    bit lru_misses[6];
    quad_address_t programs[$];
    quad_address_t warm;
    quad_address_t common_code;
    quad_address_t base;
    Shape shape;
    int demands;
    int saved_latency_min;
    int saved_latency_max;
    int saved_ready_percent;
    lru_steps = '{0, 1, 0, 2, 0, 1};
    lru_misses = '{1, 1, 0, 1, 0, 1};
    engines_plain();

    $display("cycle %0d: launch latency of stopped and running slices", cycle);
    check_root_gate();

    $display("cycle %0d: launches into gated slices", cycle);
    for (int index = 0; index < SLICES; index++) programs.push_back(make_program(shape_short()));
    launch_burst(programs, "launch into each gated slice");
    wait_quiet(4000, "gated launches");
    wait_cycles(50);
    programs.delete();
    programs.push_back(make_program(shape_short()));
    programs.push_back(make_program(shape_short()));
    launch_burst(programs, "back-to-back launches to two idle slices");
    wait_quiet(4000, "two idle slices");
    wait_cycles(50);

    $display("cycle %0d: hits and an invalidate with every slice gated", cycle);
    shape = shape_short();
    shape.branch_percent = 0;
    warm = make_program(shape);
    launch_single(warm, "first run of a program");
    wait_quiet(4000, "first run");
    demands = demand_from[0];
    launch_single(warm, "second run of a program");
    wait_quiet(4000, "second run");
    if (demand_from[0] != demands) fail("a program already in the L0 sent demand requests");
    wait_cycles(50);
    invalidate_all();
    launch_single(warm, "run after an invalidate");
    wait_quiet(4000, "run after an invalidate");
    if (demand_from[0] == demands) fail("a program sent no request after the L0 was invalidated");

    $display("cycle %0d: warps of one slice missing on one line", cycle);
    common_code = make_program(shape_cold());
    for (int index = 0; index < 2 * SLICES; index++) launch_queue.push_back(common_code);
    wait_quiet(6000, "merged misses");

    $display("cycle %0d: three warps and fills in one L0 set", cycle);
    write_control(9'h101);
    settle_control();
    base = upper_free + 44'h1000;
    base[7:0] = 8'h3B;
    for (int entry = 0; entry < 4; entry++) begin
      for (int clause = 0; clause < 3; clause++) begin
        quad_address_t at;
        quad_address_t next;
        at = base + quad_address_t'(256 * (4 * clause + entry));
        next = base + quad_address_t'(256 * (4 * (clause + 1) + entry));
        write_clause(at, 12, 8'h0, 8'h0, clause == 2 ? 2 : 1, 32'(next - at));
      end
    end
    upper_free = base + 44'h4000;
    for (int round = 0; round < 2; round++) begin
      for (int entry = 0; entry < 4; entry++) launch_queue.push_back(base + quad_address_t'(256 * entry));
      if (round == 0) launch_queue.push_back(base);
      wait_cycles(30);
    end
    wait_quiet(6000, "one L0 set");

    // Answer every request at once, as the shortest round trip is where a fill can take the way of a waiting line
    $display("cycle %0d: a warp waiting on line A while another is redirected among lines B, C and A of its set", cycle);
    write_control(9'h003);
    settle_control();
    saved_latency_min = latency_min;
    saved_latency_max = latency_max;
    saved_ready_percent = request_ready_percent;
    latency_min = 0;
    latency_max = 0;
    request_ready_percent = 100;
    storm_redirects = 0;
    storm_periods = 0;
    storm_period_sum = 0;
    storm_longest = 0;
    for (int round = 0; round < 6; round++) begin
      quad_address_t line_a;
      quad_address_t line_b;
      quad_address_t line_c;
      int start;
      int finished[2];
      int redirects_before;

      // Lay out lines A, B and C 4 KB apart in one set
      base = upper_free + 44'h1000;
      base[7:0] = 8'(8 * random_source.below(32));
      line_a = base;
      line_b = base + 44'd256;
      line_c = base + 44'd512;
      write_clause(line_a, 3, 8'h0, 8'h0, 2, 32'h0);
      write_clause(line_a + 44'd4, 3, 8'h0, 8'h0, 1, 32'h0);
      write_clause(line_b, 3, 8'h0, 8'h0, 1, 32'h0);
      write_clause(line_b + 44'd4, 3, 8'h0, 8'h0, 2, 32'h0);
      write_clause(line_c, 7, 8'h0, 8'h0, 1, 32'h0);
      upper_free = base + 44'h400;

      // Start W1 looping on B in slot 0 of both slices, and redirect it between B and C
      programs.delete();
      programs.push_back(line_b);
      programs.push_back(line_b);
      launch_burst(programs, "redirected warps");
      storm_running = 1;
      storm_reaches_a = 0;
      redirects_before = storm_redirects;
      for (int slice = 0; slice < 2; slice++) begin
        automatic int which = slice;
        fork
          redirect_storm(which, 0, line_a, line_b, line_c, line_b + 44'd4);
        join_none
      end
      wait_cycles(random_source.range(20, 60));

      // Launch W0 on the missing line A into slot 1, then let W1 reach A too
      programs.delete();
      programs.push_back(line_a);
      programs.push_back(line_a);
      start = cycle;
      launch_burst(programs, "waiting warps");
      storm_reaches_a = 1;
      finished = '{-1, -1};
      while ((finished[0] < 0 || finished[1] < 0 || cycle - start < 300) && cycle - start < 2000) begin
        @(posedge clk_core);
        for (int slice = 0; slice < 2; slice++) begin
          if (finished[slice] < 0 && warps[slice][1].ended) finished[slice] = cycle - start;
        end
      end
      for (int slice = 0; slice < 2; slice++) begin
        if (finished[slice] < 0) begin
          fail($sformatf("slice %0d: warp waiting on line %h issued no clause within 2000 cycles of its launch at cycle %0d (%0d quadwords taken)",
                         slice, line_a[43:3], start, warps[slice][1].taken));
        end
      end
      storm_running = 0;
      while (storm_active != 0) @(posedge clk_core);
      wait_quiet(4000, "redirects around one set");
      $display("cycle %0d: round %0d, line A done after %0d and %0d cycles, %0d redirects", cycle, round, finished[0], finished[1],
               storm_redirects - redirects_before);
    end
    latency_min = saved_latency_min;
    latency_max = saved_latency_max;
    request_ready_percent = saved_ready_percent;
    $display("cycle %0d: %0d redirects, %0d to %0d cycles apart, %0d on average", cycle, storm_redirects, storm_shortest, storm_longest,
             storm_period_sum / (storm_periods == 0 ? 1 : storm_periods));

    // Replace the least recently used way, with prefetch off so that only these lines enter the set
    $display("cycle %0d: replacement in one L0 set of each slice", cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      write_control(9'(1 << slice));
      settle_control();
      wait_cycles(20);
      base = upper_free + 44'h1000;
      base[7:0] = 8'h50;
      for (int tag = 0; tag < 3; tag++) write_clause(base + quad_address_t'(256 * tag), 6, 8'h0, 8'h0, 2, 32'h0);
      upper_free = base + 44'h1000;
      foreach (lru_steps[step]) begin
        string outcome;
        demands = demand_from[slice];
        launch_single(base + quad_address_t'(256 * lru_steps[step]), "replacement");
        wait_quiet(2000, "replacement");
        outcome = lru_misses[step] ? "hit but should have missed" : "missed but should have hit";
        if ((demand_from[slice] != demands) != lru_misses[step]) begin
          fail($sformatf("slice %0d replacement step %0d: line of tag %0d %s", slice, step, lru_steps[step], outcome));
        end
      end
    end
    write_control(9'h101);
    settle_control();

    $display("cycle %0d: clauses across three lines and across the top of memory", cycle);
    base = upper_free + 44'h100;
    base[2:0] = 3'd7;
    write_clause(base, 15, 8'h0, 8'h01, 0, 32'h0);
    write_clause(base + 44'd16, 0, 8'h01, 8'h00, 0, 32'h0);
    write_clause(base + 44'd17, 15, 8'h01, 8'h02, 2, 32'h0);
    upper_free = base + 44'h40;
    launch_queue.push_back(base);
    write_clause(44'hFFF_FFFF_FFFA, 12, 8'h0, 8'h10, 0, 32'h0);
    write_clause(44'h000_0000_0007, 5, 8'h10, 8'h0, 1, 32'h20);
    write_clause(44'h000_0000_0027, 3, 8'h0, 8'h0, 2, 32'h0);
    launch_queue.push_back(44'hFFF_FFFF_FFFA);
    wait_quiet(4000, "line crossing");
    write_control(9'h1FF);
    settle_control();

    $display("cycle %0d: invalidates in mid-traffic", cycle);
    build_hot_pool(4);
    engines_random(80);
    start_feeder(3, shape_cold());
    wait_cycles(400);
    invalidate_all();
    wait_cycles(400);
    invalidate_all();
    wait_cycles(300);
    stop_feeder();
    wait_quiet(20000, "invalidate traffic");
    check_counters("gated");
    run_clock_hold();
  endtask

  // ------------------------------------------------------------------
  // Empty clauses

  task automatic run_empty();
    quad_address_t alone;
    quad_address_t after_full;
    quad_address_t middle;
    quad_address_t at;
    Shape shape;
    engines_plain();

    alone = allocate(4, 4, 0);
    write_clause(alone, 0, 8'h0, 8'h81, 2, 32'h0);
    after_full = allocate(12, 4, 0);
    write_clause(after_full, 6, 8'h0, 8'h04, 0, 32'h0);
    write_clause(after_full + 44'd7, 0, 8'h04, 8'h0, 2, 32'h0);

    // An empty clause between full ones, waiting on the first and setting a slot the next waits on
    middle = allocate(20, 4, 0);
    at = middle;
    write_clause(at, 4, 8'h0, 8'h02, 0, 32'h0);
    at += 44'd5;
    write_clause(at, 0, 8'h02, 8'h20, 0, 32'h0);
    at += 44'd1;
    write_clause(at, 3, 8'h20, 8'h20, 0, 32'h0);
    at += 44'd4;
    write_clause(at, 0, 8'h0, 8'h0, 0, 32'h0);
    at += 44'd1;
    write_clause(at, 2, 8'h20, 8'h0, 3, 32'h0);

    $display("cycle %0d: %0d warps of one empty end clause", cycle, 10 * SLICES);
    for (int index = 0; index < 10 * SLICES; index++) launch_queue.push_back(alone);
    wait_quiet(20000, "empty first clauses");

    $display("cycle %0d: empty clauses after full ones and in mid-chain", cycle);
    engines_random(70);
    for (int index = 0; index < 24; index++) begin
      launch_queue.push_back(after_full);
      launch_queue.push_back(middle);
    end
    wait_quiet(20000, "empty clauses in chains");

    shape = shape_mixed();
    shape.empty_percent = 40;
    for (int index = 0; index < 48; index++) launch_queue.push_back(make_program(shape));
    wait_quiet(20000, "random empty clauses");
    check_counters("empty");
  endtask

  // ------------------------------------------------------------------
  // Dependency slots

  function automatic quad_address_t dependency_program(int predecessor, int slot);
    quad_address_t start;
    quad_address_t at;
    logic [7:0] mask;
    mask = 8'(1 << slot);
    start = allocate(80, 9, 1);
    at = start;
    write_clause(at, predecessor, 8'h0, mask, 0, 32'h0);
    at += quad_address_t'(1 + predecessor);
    write_clause(at, 5, mask, 8'h0, 0, 32'h0);
    at += 44'd6;

    // Two clauses in a row setting one slot
    write_clause(at, predecessor, 8'h0, mask, 0, 32'h0);
    at += quad_address_t'(1 + predecessor);
    write_clause(at, 2, 8'h0, mask, 0, 32'h0);
    at += 44'd3;
    write_clause(at, 1, mask, 8'h0, 0, 32'h0);
    at += 44'd2;
    write_clause(at, predecessor, 8'h0, mask | 8'h01, 0, 32'h0);
    at += quad_address_t'(1 + predecessor);
    write_clause(at, 4, mask | 8'h01, 8'h0, 2, 32'h0);
    return start;
  endfunction

  task automatic run_dependency();
    quad_address_t programs[$];
    engines_plain();
    release_min = 20;
    release_max = 20;
    for (int predecessor = 1; predecessor <= 5; predecessor++) programs.push_back(dependency_program(predecessor, predecessor + 1));

    $display("cycle %0d: successors waiting on held releases, no stalls", cycle);
    foreach (programs[index]) begin
      launch_queue.push_back(programs[index]);
      wait_quiet(4000, "held release");
    end
    $display("cycle %0d: the same with issue_ready stalls", cycle);
    engines_random(50);
    foreach (programs[index]) begin
      launch_queue.push_back(programs[index]);
      wait_quiet(4000, "held release with stalls");
    end
    foreach (programs[index]) launch_queue.push_back(programs[index]);
    foreach (programs[index]) launch_queue.push_back(programs[index]);
    wait_quiet(8000, "held releases together");

    $display("cycle %0d: issue_ready toggling every cycle", cycle);
    for (int slice = 0; slice < SLICES; slice++) ready_mode[slice] = READY_TOGGLE;
    release_min = 1;
    release_max = 12;
    start_feeder(0, shape_mixed());
    wait_cycles(2500);
    stop_feeder();
    wait_quiet(20000, "toggling ready");

    // The skid buffer must keep every ready cycle busy under back-pressure
    $display("cycle %0d: quadwords per ready cycle under back-pressure", cycle);
    release_max = 6;
    build_hot_pool(4);
    start_feeder(0, shape_cold());
    for (int pattern = 0; pattern < 2; pattern++) begin
      if (pattern == 0) for (int slice = 0; slice < SLICES; slice++) ready_mode[slice] = READY_TOGGLE;
      else engines_random(70);
      wait_cycles(800);
      for (int slice = 0; slice < SLICES; slice++) begin
        measure_taken[slice] = 0;
        ready_cycles[slice] = 0;
      end
      measure_rate = 1;
      wait_cycles(1500);
      measure_rate = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        real share;
        string kind;
        kind = pattern == 0 ? "toggling" : "random";
        share = 100.0 * measure_taken[slice] / ready_cycles[slice];
        $display("slice %0d: %0.2f%% of ready cycles took a quadword with %s ready", slice, share, kind);
        if (share < 98.0) fail($sformatf("slice %0d took a quadword in only %0.2f%% of its ready cycles", slice, share));
      end
    end
    stop_feeder();
    wait_quiet(20000, "back-pressure");
    check_counters("dependency");
  endtask

  // ------------------------------------------------------------------
  // Redirects

  task automatic wait_demand(input int slice, input line_address_t line, input int since, input string what);
    for (int count = 0; count < 600; count++) begin
      @(posedge clk_core);
      if (last_demand_cycle[slice] > since && last_demand_line[slice] == line) return;
    end
    fail($sformatf("%s: slice %0d never asked for line %h", what, slice, line));
  endtask

  task automatic run_redirect();
    quad_address_t target;
    quad_address_t cold_target;
    quad_address_t waiting;
    quad_address_t successor;
    quad_address_t saved;
    int since;
    int stale_before;
    engines_plain();

    $display("cycle %0d: redirect during a parked successor miss", cycle);
    target = make_program(shape_short());
    launch_single(target, "warm the redirect target");
    wait_quiet(4000, "warm target");
    for (int variant = 0; variant < 2; variant++) begin
      cold_target = make_program(shape_short());
      waiting = allocate(20, 0, 0);
      saved = upper_free;
      upper_free = upper_free + 44'h2000;
      successor = make_program(shape_short());
      upper_free = saved + 44'h4000;
      write_clause(waiting, 15, 8'h0, 8'h08, 1, 32'(successor - waiting));
      slow_line_cycles[successor[43:3]] = 300;
      since = cycle;
      launch_single(waiting, "warp with a slow successor");
      wait_demand(0, successor[43:3], since, "successor miss");
      queue_redirect(0, last_launch_slot, variant == 0 ? target : cold_target);
      wait_quiet(4000, "redirect over a parked miss");
    end

    $display("cycle %0d: redirect while quadwords wait in the skid buffer", cycle);
    for (int round = 0; round < 3; round++) begin
      quad_address_t long_program;
      Shape shape;
      int slot;
      shape = shape_short();
      shape.clauses_min = 5;
      shape.clauses_max = 6;
      long_program = allocate(16, 3, 0);
      saved = make_program(shape);
      write_clause(long_program, 15, 8'h0, 8'h40, 1, 32'(saved - long_program));
      launch_single(long_program, "warm a long program");
      wait_quiet(4000, "warm a long program");

      // Hold the first clause's release, so that the redirect meets it
      release_min = 40;
      release_max = 40;
      launch_single(long_program, "long warp");
      slot = last_launch_slot;
      while (warps[0][slot].taken < 15 + 3 + round) @(posedge clk_core);
      ready_mode[0] = READY_HOLD;
      wait_cycles(10);
      if (!issue_valid[0]) fail("no quadword waited with issue_ready held low");
      stale_before = stale_seen;
      queue_redirect(0, slot, target);
      wait_cycles(2 + round);
      ready_mode[0] = READY_ALWAYS;
      release_min = 1;
      release_max = 8;
      wait_quiet(4000, "skid redirect");
      if (stale_seen == stale_before) fail("no picked quadword drained after a redirect with issue_ready low");
    end

    $display("cycle %0d: redirects of slots with no warp", cycle);
    for (int slice = 0; slice < SLICES; slice++) queue_redirect(slice, SLOTS - 1, target);
    wait_cycles(200);
    burst_and_drain("launches after empty redirects");

    $display("cycle %0d: redirects and releases in traffic", cycle);
    build_hot_pool(4);
    redirect_targets = clause_headers;
    redirect_permille = 15;
    release_max = 20;
    engines_random(75);
    start_feeder(3, shape_mixed());
    wait_cycles(3000);
    stop_feeder();
    wait_quiet(20000, "redirect traffic");
    $display("cycle %0d: %0d redirects sent, %0d with a release of the same warp, %0d quadwords drained, at most %0d after one redirect",
             cycle, redirects_sent, redirects_with_release, stale_seen, stale_most);
    if (redirects_with_release == 0) fail("no redirect met a release of its warp in the same cycle");
    redirect_permille = 0;

    $display("cycle %0d: a chain of short clauses while the other warps are redirected", cycle);
    chain_among_redirects();
    check_counters("redirect");
  endtask

  // ------------------------------------------------------------------
  // Counter carry

  localparam int CARRY_SLICE = 6;
  localparam int CARRY_LOOP_LINES = 16;

  // Loop each warp of one slice over its own lines, one short clause a line, until the slice has sent more
  // than 65,536 fill requests. Together the loops span twice the L0, so nearly every clause misses.
  task automatic run_counter_carry();
    quad_address_t loops[SLOTS];
    quad_address_t finish;
    int target;
    int last_report;
    write_control(9'h100 | 9'(1 << CARRY_SLICE));
    settle_control();
    engines_plain();
    latency_min = 0;
    latency_max = 0;
    request_ready_percent = 100;

    // Lay out the loops and the clause that ends them
    for (int slot = 0; slot < SLOTS; slot++) begin
      quad_address_t lines[CARRY_LOOP_LINES];
      foreach (lines[index]) lines[index] = allocate(2, 0, 0);
      foreach (lines[index]) begin
        quad_address_t next;
        next = lines[(index + 1) % CARRY_LOOP_LINES];
        write_clause(lines[index], 1, 8'h0, 8'h0, 1, 32'(next - lines[index]));
      end
      loops[slot] = lines[0];
    end
    finish = allocate(2, 0, 0);
    write_clause(finish, 1, 8'h0, 8'h0, 2, 32'h0);

    foreach (loops[slot]) launch_queue.push_back(loops[slot]);
    target = 65536 + 64;
    last_report = 0;
    while (requests_from[CARRY_SLICE] < target) begin
      @(posedge clk_core);
      if (requests_from[CARRY_SLICE] >= last_report + 16384) begin
        last_report = requests_from[CARRY_SLICE];
        $display("cycle %0d: slice %0d has sent %0d fill requests", cycle, CARRY_SLICE, last_report);
      end
    end

    // End every loop with a redirect
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (warps[CARRY_SLICE][slot].active) queue_redirect(CARRY_SLICE, slot, finish);
    end
    wait_quiet(20000, "loops redirected to their end");
    latency_min = 8;
    latency_max = 40;
    request_ready_percent = 80;
    write_control(9'h1FF);
    settle_control();
    check_counters("counter carry");
  endtask

  // ------------------------------------------------------------------
  // Register port

  task automatic run_registers();
    logic [31:0] value;
    logic [8:0] enables;
    logic [7:0] unused_addresses[6];
    quad_address_t holder;
    Shape shape;
    unused_addresses = '{8'h06, 8'h0E, 8'h0F, 8'h30, 8'h7F, 8'hFF};
    engines_plain();

    $display("cycle %0d: register map", cycle);
    csr_expect(REG_ID, '1, ID_VALUE, "ID");
    csr_write_register(REG_ID, 32'h0);
    csr_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    csr_expect(REG_CONTROL, '1, CONTROL_RESET, "CONTROL after reset");
    csr_expect(REG_INVALIDATE, '1, 32'h0, "INVALIDATE at rest");
    csr_expect(REG_STATUS, 32'h300, 32'h200, "STATUS before any snapshot");
    write_control(9'h155);
    csr_expect(REG_CONTROL, '1, 32'h155, "CONTROL");
    foreach (unused_addresses[index]) begin
      logic [7:0] unused_address;
      unused_address = unused_addresses[index];
      csr_write_register(unused_address, 32'hFFFF_FFFF);
      csr_expect(unused_address, '1, 32'h0, "unused register");
    end
    csr_write_register(REG_ISSUED, 32'h1234_5678);
    csr_expect(REG_ISSUED, '1, 32'h0, "ISSUED after a write");
    take_snapshot();
    csr_expect(REG_STATUS, 32'h300, 32'h000, "STATUS after a snapshot");
    write_control(9'h1FF);

    $display("cycle %0d: counters and error flags after traffic", cycle);
    shape = shape_mixed();
    shape.reserved_percent = 40;
    engines_random(60);
    start_feeder(0, shape);
    wait_cycles(1500);
    stop_feeder();
    wait_quiet(20000, "counted traffic");
    check_counters("registers");
    csr_write_register(REG_ERROR, 32'hFF);
    csr_expect(REG_ERROR, 32'hFF, 32'h0, "ERROR after writing ones");
    take_snapshot();
    csr_expect(REG_ERROR, 32'hFF, 32'h0, "ERROR in a snapshot after writing ones");

    // Fill every miss queue entry, with slow returns and code spread over many lines
    $display("cycle %0d: prefetch disabled", cycle);
    write_control(9'h0FF);
    settle_control();
    engines_plain();
    latency_min = 150;
    latency_max = 300;
    shape = shape_cold();
    shape.clauses_min = 4;
    shape.clauses_max = 8;
    shape.branch_percent = 70;
    start_feeder(0, shape);
    wait_cycles(2500);
    stop_feeder();
    wait_quiet(20000, "prefetch disabled");

    // Shut the request port for most cycles, so that lines return and free entries while entry 7 still waits to be sent
    $display("cycle %0d: prefetch disabled, request port open two cycles in 8", cycle);
    for (int slice = 0; slice < SLICES; slice++) for (int entry = 0; entry < 8; entry++) entry_requests[slice][entry] = 0;
    latency_min = 20;
    latency_max = 120;
    request_open_every = 8;
    start_feeder(0, shape);
    wait_cycles(2500);
    stop_feeder();
    request_open_every = 0;
    wait_quiet(20000, "blocked request port");
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("slice %0d: %0d requests from miss queue entry 7", slice, entry_requests[slice][7]);
      if (entry_requests[slice][7] == 0) fail($sformatf("slice %0d never used all eight miss queue entries", slice));
    end
    latency_min = 8;
    latency_max = 40;
    write_control(9'h1FF);
    settle_control();

    $display("cycle %0d: CONTROL writes in traffic", cycle);
    build_hot_pool(3);
    start_feeder(5, shape_cold());
    wait_cycles(300);
    write_control(9'h101);
    wait_cycles(400);
    write_control(9'h1F0);
    write_control(9'h10F);
    wait_cycles(400);
    enables = control_stable;
    if (enables !== 9'h10F) fail($sformatf("CONTROL model holds %h after two writes", enables));
    write_control(9'h1FF);
    wait_cycles(200);
    stop_feeder();
    wait_quiet(20000, "CONTROL writes");

    $display("cycle %0d: busy bit of a waiting warp", cycle);
    holder = allocate(16, 0, 0);
    write_clause(holder, 4, 8'h0, 8'h40, 0, 32'h0);
    write_clause(holder + 44'd5, 4, 8'h40, 8'h0, 2, 32'h0);
    release_hold_slice = 0;
    launch_single(holder, "held warp");
    wait_cycles(200);
    take_snapshot();
    csr_expect(REG_STATUS, 32'hFF, 32'h01, "STATUS with a warp held on slice 0");
    release_hold_slice = -1;
    foreach (release_queue[0][index]) release_queue[0][index].due = cycle + 1;
    wait_quiet(4000, "held warp");

    $display("cycle %0d: register port while the core is held in reset", cycle);
    take_snapshot();
    csr_read_register(REG_ISSUED, value);
    if (value == 0) fail("the snapshot before the core reset holds no issued quadwords");
    fork
      pulse_core_reset(300);
      begin
        wait_cycles(8);
        repeat (STATUS_RESET_REG_CYCLES + 1) @(posedge clk_reg);
        csr_expect(REG_STATUS, 32'h100, 32'h100, "STATUS during a core reset");
        csr_expect(REG_ISSUED, '1, value, "ISSUED[0] during a core reset");
        write_control(9'h10C);
        csr_expect(REG_CONTROL, '1, 32'h10C, "CONTROL written during a core reset");
      end
    join
    recover("after a held core reset");
    csr_expect(REG_STATUS, 32'h200, 32'h200, "STATUS after a core reset");
    csr_expect(REG_ISSUED, '1, value, "ISSUED[0] kept over a core reset");
    burst_and_drain("launches after a held core reset");
    check_counters("after a held core reset");

    $display("cycle %0d: MISSES[%0d] past its lower 16 bits", cycle, CARRY_SLICE);
    run_counter_carry();
    $display("cycle %0d: longest csr_ack wait %0d clk_reg cycles", cycle, ack_waits_longest);
  endtask

  // ------------------------------------------------------------------
  // Core reset

  // Wait until STATUS shows no control set queued or in transfer
  task automatic wait_control_idle(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      csr_read_register(REG_STATUS, value);
      if (value[10] === 1'b0) return;
    end
    fail($sformatf("%s: STATUS still shows a control set in transfer", what));
  endtask

  // Follow the queued launches after a core reset, checking the first offer and every launch
  task automatic check_launches_after_reset(input int first_slice, input logic [8:0] control, input string what);
    bit offered;
    offered = 0;
    for (int count = 0; count < 400; count++) begin
      @(posedge clk_core);
      if (launch_ready && !core_in_reset()) begin
        if (!offered && int'(launch_slice) != first_slice) begin
          fail($sformatf("%s: first offer after the core reset names slice %0d, expected slice %0d", what, launch_slice, first_slice));
        end
        offered = 1;
        if (launch_valid && !control[launch_slice]) begin
          fail($sformatf("%s: launch to slice %0d, which CONTROL %h disables", what, launch_slice, control));
        end
      end
      if (launch_queue.size() == 0) return;
    end
    fail($sformatf("%s: %0d launches still waiting 400 cycles after the core reset", what, launch_queue.size()));
  endtask

  // Write CONTROL 1FE, pull rst_core_n low offset_ns after its csr_req rose, and write 1FD during the reset.
  // Only the later value may ever be in effect after the reset, so the first launch goes to slice 0 and none to slice 1.
  task automatic control_write_in_core_reset(input real offset_ns, input quad_address_t entry);
    string what;
    bit written;
    what = $sformatf("rst_core_n %0.2f ns after csr_req of CONTROL %h", offset_ns, 9'h1FE);
    wait_quiet(4000, what);
    wait_control_idle(what);
    memory_late = 0;
    written = 0;

    // Place csr_req of the first write two clk_reg cycles after this edge
    @(negedge clk_reg);
    fork
      begin
        @(negedge clk_reg);
        write_control(9'h1FE);
        while (rst_core_n) @(negedge clk_reg);
        write_control(9'h1FD);
        written = 1;
      end
      begin
        #(2.0 * reg_period_ns + offset_ns);
        rst_core_n = 0;
        repeat (40) @(posedge clk_core);
        wait (written);
        #(0.3);
        rst_core_n = 1;
      end
    join

    // Hold launch_valid high for two launches
    launch_queue.push_back(entry);
    launch_queue.push_back(entry);
    check_launches_after_reset(0, 9'h1FD, what);
    csr_expect(REG_CONTROL, '1, 32'h1FD, what);
  endtask

  // The interface gives no bound for a command sent again after a core reset. A command still busy 80 clk_reg cycles
  // after rst_core_n rose is taken as hung, about four times the longest seen.
  localparam int COMMAND_AFTER_RESET_REG_CYCLES = 80;

  // Pull rst_core_n low offset_ns after csr_req of a command write, for its minimum length
  task automatic command_write_in_core_reset(input logic [7:0] address, input real offset_ns);
    @(negedge clk_reg);
    fork
      begin
        repeat (3) @(negedge clk_reg);
        csr_write_register(address, 32'h1);
      end
      begin
        #(4.0 * reg_period_ns + offset_ns);
        rst_core_n = 0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(0.3);
        rst_core_n = 1;
      end
    join
  endtask

  // Poll a command register from the end of a core reset until bit 0 reads low, and give the time taken
  task automatic command_done_after_reset(input logic [7:0] address, input string what, output real waited_ns);
    logic [31:0] value;
    real released;
    released = $realtime;
    value = 32'h1;
    while (value[0] !== 1'b0 && $realtime - released < COMMAND_AFTER_RESET_REG_CYCLES * reg_period_ns) csr_read_register(address, value);
    waited_ns = $realtime - released;
    if (value[0] !== 1'b0) fail($sformatf("%s: register %h still reads busy %0.1f ns after rst_core_n rose", what, address, waited_ns));
  endtask

  // Run one warp so that the core's counters differ from their reset values, then cut a SNAPSHOT with a core reset.
  // With STATUS bit 9 clear the copy must hold the counts since the reset, and with it set the counts from before.
  task automatic snapshot_in_core_reset(input real offset_ns, input quad_address_t entry, inout real longest_ns, inout int stale_copies);
    string what;
    int slice;
    int counts_before[3];
    int counts_after[3];
    int expected[3];
    logic [31:0] status;
    logic [31:0] value;
    real waited_ns;
    what = $sformatf("rst_core_n %0.2f ns after csr_req of SNAPSHOT", offset_ns);
    launch_single(entry, what);
    wait_quiet(4000, what);
    slice = 0;
    for (int index = 1; index < SLICES; index++) if (taken_count[index] > taken_count[slice]) slice = index;
    counts_before = '{taken_count[slice], requests_from[slice], fills_to[slice]};
    if (counts_before[0] == 0) fail($sformatf("%s: the warp issued nothing", what));

    command_write_in_core_reset(REG_SNAPSHOT, offset_ns);
    command_done_after_reset(REG_SNAPSHOT, what, waited_ns);
    if (waited_ns > longest_ns) longest_ns = waited_ns;

    // Compare the copy with the side of the reset that STATUS bit 9 names
    counts_after = '{taken_count[slice], requests_from[slice], fills_to[slice]};
    csr_read_register(REG_STATUS, status);
    stale_copies += status[9];
    expected = status[9] ? counts_before : counts_after;
    for (int counter = 0; counter < 3; counter++) begin
      csr_read_register(REG_ISSUED + 8'(4 * slice + counter), value);
      if (value !== expected[counter]) begin
        fail($sformatf("%s: STATUS %h, register %h reads %0d, expected %0d from %s the reset (%0d before, %0d after)", what,
                       status, REG_ISSUED + 8'(4 * slice + counter), value, expected[counter], status[9] ? "before" : "after",
                       counts_before[counter], counts_after[counter]));
      end
    end
  endtask

  // Cut an INVALIDATE with a core reset, then fetch a warp
  task automatic invalidate_in_core_reset(input real offset_ns, input quad_address_t entry, inout real longest_ns);
    string what;
    real waited_ns;
    what = $sformatf("rst_core_n %0.2f ns after csr_req of INVALIDATE", offset_ns);
    wait_quiet(4000, what);
    command_write_in_core_reset(REG_INVALIDATE, offset_ns);
    command_done_after_reset(REG_INVALIDATE, what, waited_ns);
    if (waited_ns > longest_ns) longest_ns = waited_ns;
    launch_single(entry, what);
    wait_quiet(4000, what);
  endtask

  // Sweep rst_core_n's fall in half clk_core steps from 3 clk_reg cycles before csr_req of a command write, over span_ns
  task automatic sweep_command_in_core_reset(input logic [7:0] address, input string name, input real span_ns, input quad_address_t entry);
    int steps;
    int failed;
    int stale_copies;
    real longest_ns;
    steps = int'(span_ns / (core_period_ns / 2.0)) + 1;
    failed = 0;
    stale_copies = 0;
    longest_ns = 0.0;
    $display("cycle %0d: %s written while a core reset cuts its transfer", cycle, name);
    for (int step = 0; step < steps; step++) begin
      int errors_before;
      real offset_ns;
      offset_ns = step * core_period_ns / 2.0 - 3.0 * reg_period_ns;
      if (step % 16 == 0) $display("cycle %0d: trial %0d of %0d, rst_core_n %0.2f ns after csr_req rises", cycle, step + 1, steps, offset_ns);
      errors_before = errors;
      error_limit = errors + 20;
      if (address == REG_SNAPSHOT) snapshot_in_core_reset(offset_ns, entry, longest_ns, stale_copies);
      else invalidate_in_core_reset(offset_ns, entry, longest_ns);
      if (errors != errors_before) failed++;
    end
    error_limit = errors + 20;
    $display("cycle %0d: %0d of %0d trials failed, %s done at most %0.1f ns after rst_core_n rose", cycle, failed, steps, name, longest_ns);
    if (address == REG_SNAPSHOT) $display("cycle %0d: %0d snapshots completed before the reset, with STATUS bit 9 set", cycle, stale_copies);
    if (failed != 0) fail($sformatf("%s cut by a core reset failed in %0d of %0d trials", name, failed, steps));
  endtask

  task automatic run_reset_core();
    logic [8:0] value;
    int released;
    int first_offer;
    int failed;
    int steps;
    quad_address_t entry;
    garbage_in_reset = 1;
    engines_plain();
    for (int offset = 0; offset < 48; offset++) begin
      bit snapshot;
      snapshot = offset % 6 == 5;
      value = random_control();
      if (offset % 8 == 0) $display("cycle %0d: core reset at cycle %0d of a transfer", cycle, offset);
      fork
        begin
          if (snapshot) csr_write_register(REG_SNAPSHOT, 32'h1);
          else write_control(value);
        end
        begin
          wait_request();
          repeat (offset) @(posedge clk_core);
          memory_late = offset % 4;
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      recover("core reset in a transfer");
      if (snapshot) csr_wait_done(REG_SNAPSHOT, "snapshot cut by a core reset");
      else csr_expect(REG_CONTROL, '1, {23'b0, value}, "CONTROL after a core reset in its transfer");
      burst_and_drain("launches after a core reset");
    end

    // Sweep the core reset in quarter clk_core steps from 2.5 ns before csr_req to 27.5 ns after. The register side
    // raises its request to the core 2.5 clk_reg cycles after csr_req, so this spans three clk_reg cycles either side.
    $display("cycle %0d: CONTROL written during a core reset that cuts the transfer of the write before it", cycle);
    entry = allocate(4, 0, 0);
    write_clause(entry, 3, 8'h0, 8'h0, 2, 32'h0);
    steps = int'(6.0 * reg_period_ns / (core_period_ns / 4.0)) + 1;
    failed = 0;
    for (int step = 0; step < steps; step++) begin
      int errors_before;
      real offset_ns;
      offset_ns = (step - 9) * core_period_ns / 4.0;
      if (step % 24 == 0) $display("cycle %0d: trial %0d of %0d, rst_core_n %0.2f ns after csr_req rises", cycle, step + 1, steps, offset_ns);

      // Give each trial its own error limit, so that the count of failing trials is whole
      errors_before = errors;
      error_limit = errors + 20;
      control_write_in_core_reset(offset_ns, entry);
      if (errors != errors_before) failed++;
    end

    // Keep the limit open, so that the two sweeps below also count their failing trials
    error_limit = errors + 20;
    $display("cycle %0d: %0d of %0d trials failed", cycle, failed, steps);
    if (failed != 0) fail($sformatf("CONTROL %h was not the first value in effect after the core reset in %0d of %0d trials", 9'h1FD, failed, steps));

    // Sweep the core reset across a SNAPSHOT and an INVALIDATE. The window opens 3 clk_reg cycles before csr_req so
    // that some writes land in the reset, and runs 9 ns further for the invalidate because its done comes back later.
    sweep_command_in_core_reset(REG_SNAPSHOT, "SNAPSHOT", 3.0 * reg_period_ns + 27.5, entry);
    sweep_command_in_core_reset(REG_INVALIDATE, "INVALIDATE", 3.0 * reg_period_ns + 36.5, entry);

    // Restore the error limit
    error_limit = 20;

    // Launch a warp 0 to 6 cycles before rst_core_n falls, which must not issue after the reset
    for (int offset = 0; offset <= 6; offset++) begin
      if (offset == 0) $display("cycle %0d: launches just before a core reset", cycle);
      wait_quiet(4000, "before a launch into a core reset");
      memory_late = 0;
      launch_queue.push_back(make_program(shape_short()));
      while (launch_queue.size() != 0) @(posedge clk_core);
      repeat (offset) @(posedge clk_core);
      pulse_core_reset(CORE_RESET_CYCLES);
      recover("launch into a core reset");
      wait_cycles(100);
      burst_and_drain("launches after a launch into a core reset");
    end

    // Hold launch_valid high from the middle of a core reset until the first offer after it
    $display("cycle %0d: launch held at the pin through a core reset", cycle);
    wait_quiet(4000, "before a launch held through a core reset");
    memory_late = 0;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        while (!core_in_reset()) @(posedge clk_core);
        launch_through_reset = 1;
        launch_queue.push_back(make_program(shape_short()));
        @(posedge rst_core_n);
        released = cycle;
        first_offer = -1;
        for (int count = 0; count < 400 && first_offer < 0; count++) begin
          @(posedge clk_core);
          if (launch_ready) first_offer = cycle;
        end
      end
    join
    launch_through_reset = 0;
    wait_launched(400, "launch held through a core reset");
    $display("cycle %0d: first offer %0d cycles after rst_core_n rose, held launch taken at cycle %0d", cycle, first_offer - released,
             last_launch_cycle);
    if (first_offer < 0) fail("no launch offer within 400 cycles of a core reset");
    wait_quiet(4000, "launch held through a core reset");

    // In capture mode the pin acts without its synchronizers
    $display("cycle %0d: core reset with test_mode high", cycle);
    wait_quiet(4000, "before test_mode");
    test_mode = 1;
    memory_late = 0;
    pulse_core_reset(CORE_RESET_CYCLES);
    recover("core reset with test_mode high");
    burst_and_drain("launches with test_mode high");
    test_mode = 0;
    pulse_core_reset(CORE_RESET_CYCLES);
    recover("core reset after test_mode");

    $display("cycle %0d: core reset in mid-traffic", cycle);
    build_hot_pool(4);
    engines_random(70);
    redirect_targets = clause_headers;
    redirect_permille = 10;
    release_min = 5;
    release_max = 30;
    for (int round = 0; round < 3; round++) begin
      start_feeder(3, shape_cold());
      wait_cycles(random_source.range(300, 600));
      memory_late = round + 1;
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          @(posedge rst_core_n);
          csr_expect(REG_STATUS, 32'h0, 32'h0, "access right after a core reset");
        end
      join
      wait_cycles(600);
      stop_feeder();
      wait_quiet(20000, "traffic after a core reset");
    end

    $display("cycle %0d: full load after a core reset alone", cycle);
    engines_plain();
    start_feeder(4, shape_cold());
    wait_cycles(1500);
    stop_feeder();
    wait_quiet(20000, "full load after a core reset");
    check_counters("core reset");
  endtask

  // ------------------------------------------------------------------
  // Register reset, and both together

  // Pull rst_core_n low offset_ns after rst_reg_n rises, for 60 clk_core cycles, and enable one slice while the core
  // is in reset. A negative offset starts the core reset inside the register reset.
  task automatic control_write_after_register_reset(input real offset_ns, input int slice, input quad_address_t entry);
    string what;
    logic [8:0] value;
    bit written;
    value = 9'h100 | 9'(1 << slice);
    what = $sformatf("rst_core_n %0.2f ns after rst_reg_n rose, CONTROL %h", offset_ns, value);
    wait_quiet(4000, what);
    wait_control_idle(what);
    memory_late = 0;
    written = 0;
    fork
      pulse_reg_reset(REG_RESET_CYCLES);
      begin
        @(negedge rst_reg_n);
        #(REG_RESET_CYCLES * reg_period_ns + offset_ns);
        rst_core_n = 0;
        repeat (60) @(posedge clk_core);
        wait (written);
        #(0.3);
        rst_core_n = 1;
      end
      begin
        @(negedge rst_reg_n);
        wait (rst_reg_n && !rst_core_n);
        write_control(value);
        written = 1;
      end
    join

    // Hold launch_valid high for one launch
    launch_queue.push_back(entry);
    check_launches_after_reset(slice, value, what);
    csr_expect(REG_CONTROL, '1, {23'b0, value}, what);
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    int failed;
    quad_address_t entry;
    engines_plain();
    garbage_in_reset = 1;

    // Reach a random state with random inputs, then apply both resets at their minimum length
    $display("cycle %0d: both resets from a random state", cycle);
    scramble = 1;
    wait_cycles(300);
    fork
      pulse_both_resets();
      begin
        wait_cycles(1);
        scramble = 0;
      end
    join
    recover("both resets from a random state");
    burst_and_drain("launches after a reset from a random state");
    check_counters("reset from a random state");

    for (int offset = 0; offset < 64; offset++) begin
      bit both;
      both = offset >= 48;
      if (offset % 8 == 0) $display("cycle %0d: %s at cycle %0d of a transfer", cycle, both ? "both resets" : "register reset", offset);
      write_control(9'h00F);
      settle_control();
      fork
        csr_access(1, REG_CONTROL, {23'b0, random_control()}, unused, completed);
        begin
          wait_request();
          repeat (both ? 3 * (offset - 48) : offset) @(posedge clk_core);
          memory_late = offset % 4;
          if (both) pulse_both_resets();
          else pulse_reg_reset(REG_RESET_CYCLES);
        end
      join
      settle_control();
      recover("register reset in a transfer");
      csr_expect(REG_CONTROL, '1, CONTROL_RESET, "CONTROL after a register reset");
      burst_and_drain("launches after a register reset");
    end

    // Sweep the core reset in quarter clk_reg steps from 5 clk_reg cycles before rst_reg_n rises to 8 after
    $display("cycle %0d: CONTROL written during a core reset near the end of a register reset", cycle);
    entry = allocate(4, 0, 0);
    write_clause(entry, 3, 8'h0, 8'h0, 2, 32'h0);
    failed = 0;
    for (int step = -20; step <= 32; step++) begin
      int errors_before;
      real offset_ns;
      offset_ns = step * reg_period_ns / 4.0;
      if ((step + 20) % 16 == 0) $display("cycle %0d: trial %0d of 53, rst_core_n %0.2f ns after rst_reg_n rises", cycle, step + 21, offset_ns);
      errors_before = errors;
      error_limit = errors + 20;
      control_write_after_register_reset(offset_ns, 1 + (step + 20) % 7, entry);
      if (errors != errors_before) failed++;
    end
    error_limit = 20;
    $display("cycle %0d: %0d of 53 trials failed", cycle, failed);
    if (failed != 0) fail($sformatf("the value written during the core reset was not the first in effect in %0d of 53 trials", failed));

    $display("cycle %0d: access right after a register reset", cycle);
    pulse_reg_reset(REG_RESET_CYCLES);
    csr_expect(REG_ID, '1, ID_VALUE, "ID right after a register reset");
    settle_control();

    $display("cycle %0d: register reset in mid-traffic", cycle);
    build_hot_pool(3);
    engines_random(70);
    start_feeder(3, shape_cold());
    wait_cycles(300);
    take_snapshot();
    write_control(9'h1F3);
    pulse_reg_reset(REG_RESET_CYCLES);
    for (int slice = 0; slice < SLICES; slice++) begin
      csr_expect(REG_ISSUED + 8'(4 * slice), '1, 32'h0, "ISSUED after a register reset");
    end
    wait_cycles(500);
    stop_feeder();
    wait_quiet(20000, "traffic over a register reset");
    settle_control();
    csr_expect(REG_CONTROL, '1, CONTROL_RESET, "CONTROL after a register reset in traffic");
    check_counters("register reset");
  endtask

  // ------------------------------------------------------------------
  // Mixed traffic

  task automatic run_traffic();
    quad_address_t single;
    build_hot_pool(3);
    engines_random(70);
    redirect_targets = clause_headers;
    redirect_permille = 8;
    redirect_ended = 1;
    release_min = 1;
    release_max = 25;
    start_feeder(2, shape_mixed());
    for (int phase = 0; phase < 4; phase++) begin
      $display("cycle %0d: traffic phase %0d", cycle, phase);
      wait_cycles(700);
      if (phase == 1 || phase == 3) invalidate_all();
      else write_control(random_control());
    end
    write_control(9'h1FF);
    stop_feeder();
    wait_quiet(20000, "mixed traffic");
    redirect_permille = 0;
    redirect_ended = 0;
    $display("cycle %0d: %0d redirects sent, %0d of them after issue_end and before release_end", cycle, redirects_sent, redirects_after_end);
    if (redirects_after_end == 0) fail("no redirect in traffic met a warp that held its release_end");
    check_counters("traffic");

    // A gated slice must still free its slot after its last release_end
    $display("cycle %0d: one slice, one warp at a time, clock stopping between", cycle);
    engines_plain();
    write_control(9'h101);
    settle_control();
    single = make_program(shape_short());
    for (int round = 0; round < 12; round++) begin
      launch_single(single, "relaunch into a stopped slice");
      wait_quiet(4000, "single warp");
      wait_cycles(20);
    end
    write_control(9'h1FF);
    settle_control();
  endtask

  // ------------------------------------------------------------------
  // Pipeline hazards from the protocol models

  task automatic wait_ended(input int slice, input int slot, input int since, input int limit, input string what);
    while (warps[slice][slot].active && !warps[slice][slot].ended) begin
      if (cycle - since >= limit) begin
        fail($sformatf("%s: slice %0d warp %0d did not end within %0d cycles (%0d quadwords taken)", what, slice, slot, limit,
                       warps[slice][slot].taken));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Place a clause of seven instructions at the start of a line, so that it fills exactly that line
  function automatic quad_address_t line_clause(quad_address_t at);
    write_clause(at, 7, 8'h0, 8'h0, 2, 32'h0);
    return at;
  endfunction

  task automatic expect_demands(input int previous, input int expected, input string what);
    if (demand_from[0] - previous != expected) fail($sformatf("%s: %0d demand requests, expected %0d", what, demand_from[0] - previous, expected));
  endtask

  // Redirect a warp twice, the second time gap cycles after the marked quadword of the first
  task automatic second_redirect(input quad_address_t start, input quad_address_t first_target, input quad_address_t second_target,
                                 input int gap);
    int slot;
    int stale_before;
    redirect_t request;
    launch_single(start, "start of a redirected warp");
    slot = last_launch_slot;
    while (warps[0][slot].taken < 4) @(posedge clk_core);
    stale_before = stale_seen;
    queue_redirect(0, slot, first_target);
    request.slot = slot;
    request.pc = second_target;
    request.after_marked = 1;
    request.gap = gap;
    redirect_queue[0].push_back(request);
    while (redirect_queue[0].size() != 0) @(posedge clk_core);
    wait_ended(0, slot, cycle, 1000, "second redirect");
    wait_quiet(4000, "second redirect");
    $display("cycle %0d: second redirect %0d cycles after the marked quadword, %0d quadwords drained", cycle, gap + 1, stale_seen - stale_before);
  endtask

  // Look up a line again offset cycles after its demand request left the block
  task automatic lookup_near_last_beat(input int offset, input int latency);
    quad_address_t base;
    quad_address_t line;
    quad_address_t other;
    quad_address_t third;
    int demands;
    int since;
    int first_slot;
    int second_slot;
    int second_launch;
    invalidate_all();
    base = upper_free + 44'h1000;
    base[7:0] = 8'(8 * random_source.below(32));
    line = line_clause(base);
    other = line_clause(base + 44'd256);
    third = line_clause(base + 44'd512);
    upper_free = base + 44'h400;
    demands = demand_from[0];
    since = cycle;
    launch_single(line, "first warp on the line");
    first_slot = last_launch_slot;
    wait_demand(0, line[43:3], since, "first lookup");
    while (cycle < last_demand_cycle[0] + offset) @(posedge clk_core);
    launch_queue.push_back(line);
    wait_launched(100, "second warp on the line");
    second_slot = last_launch_slot;
    second_launch = last_launch_cycle;
    wait_ended(0, first_slot, since, 400, "first warp on the line");
    wait_ended(0, second_slot, second_launch, 400, "second warp on the line");
    wait_quiet(2000, "two lookups of one line");
    expect_demands(demands, 1, $sformatf("two warps on line %h, offset %0d", line[43:3], offset));

    // Evict the line with two others of its set, then fetch it again
    demands = demand_from[0];
    launch_single(other, "second line of the set");
    wait_quiet(2000, "second line of the set");
    launch_single(third, "third line of the set");
    wait_quiet(2000, "third line of the set");
    launch_single(line, "evicted line");
    wait_quiet(2000, "evicted line");
    expect_demands(demands, 3, $sformatf("line %h evicted by two others of its set", line[43:3]));
    $display("cycle %0d: second warp on line %h launched %0d cycles after its request (round trip %0d), one request, refetched after eviction",
             cycle, line[43:3], offset, latency);
  endtask

  // Hold every miss queue entry, one by a miss that its warp has left for a redirect
  task automatic full_queue_redirect(input bit abandoned_first);
    quad_address_t base;
    quad_address_t holder;
    quad_address_t lines[8];
    quad_address_t target;
    int slot;
    int since;
    int redirect_cycle;
    int fills_before;
    int first_fill;
    int target_demand;
    int end_cycle;
    string order;
    int early;
    int late;
    early = 200;
    late = 400;
    base = upper_free + 44'h1000;
    base[2:0] = 3'd0;
    for (int index = 0; index < 8; index++) lines[index] = line_clause(base + quad_address_t'(8 * index));
    target = line_clause(base + 44'd64);
    holder = base + 44'h100;
    write_clause(holder, 15, 8'h0, 8'h0, 1, 32'(lines[0] - holder));
    upper_free = base + 44'h200;
    slow_line_cycles[lines[0][43:3]] = abandoned_first ? early : late;
    for (int index = 1; index < 8; index++) slow_line_cycles[lines[index][43:3]] = abandoned_first ? late : early;

    // Park the holder's successor on the first line, then a warp on each other line
    since = cycle;
    launch_single(holder, "warp with a slow successor");
    slot = last_launch_slot;
    wait_demand(0, lines[0][43:3], since, "successor miss");
    for (int index = 1; index < 8; index++) begin
      since = cycle;
      launch_queue.push_back(lines[index]);
      wait_launched(100, "warps on slow lines");
      wait_demand(0, lines[index][43:3], since, "slow line");
    end
    while (warps[0][slot].taken < 15) @(posedge clk_core);
    if (outstanding.size() != 8) fail($sformatf("%0d requests outstanding before the redirect, expected 8", outstanding.size()));

    // Redirect the holder to a cold line while all eight entries are held
    queue_redirect(0, slot, target);
    while (redirect_queue[0].size() != 0) @(posedge clk_core);
    redirect_cycle = cycle;
    fills_before = fills_to[0];
    first_fill = -1;
    target_demand = -1;
    while (!warps[0][slot].ended && cycle - redirect_cycle < late + 300) begin
      @(posedge clk_core);
      if (first_fill < 0 && fills_to[0] != fills_before) first_fill = cycle;
      if (target_demand < 0 && last_demand_cycle[0] > redirect_cycle && last_demand_line[0] == target[43:3]) target_demand = cycle;
    end
    if (!warps[0][slot].ended) fail($sformatf("warp parked on a full queue did not end within %0d cycles of its redirect", late + 300));
    if (target_demand >= 0 && (first_fill < 0 || target_demand < first_fill)) fail("redirect target requested while every entry was held");
    end_cycle = cycle;
    wait_quiet(4000, "full miss queue");
    order = abandoned_first ? "abandoned line returned first" : "abandoned line returned last";
    $display("cycle %0d: warp redirected to line %h with the queue full, first fill %0d, request %0d and end %0d cycles after the redirect (%s)",
             cycle, target[43:3], first_fill - redirect_cycle, target_demand - redirect_cycle, end_cycle - redirect_cycle, order);
  endtask

  // Move the return of an outstanding line to the given cycle
  function automatic void return_line_at(line_address_t line, int due);
    foreach (outstanding[index]) begin
      if (outstanding[index].line == line) outstanding[index].due = due;
    end
  endfunction

  // Hold a lookup of a filling line in the tag stage across the line's last beat
  // Three lines return back to back. The warp woken by the first waits in the data-read stage while the
  // later beats hold it, and the warp woken by the second waits behind it in the hit stage, so a warp
  // launched on the third line can have its tag compare held there over the third line's last beat.
  task automatic compare_held_over_last_beat(input int offset);
    quad_address_t base;
    quad_address_t first;
    quad_address_t second;
    quad_address_t line;
    quad_address_t neighbour;
    quad_address_t held[$];
    int slots[$];
    int demands;
    int held_demands;
    int since;
    int release_cycle;
    int late_slot;
    int late_launch;
    invalidate_all();
    base = upper_free + 44'h1000;
    base[7:0] = 8'(8 * random_source.below(32));
    first = line_clause(base);
    second = line_clause(base + 44'd8);
    line = line_clause(base + 44'd16);
    neighbour = line_clause(base + 44'd16 + 44'd256);
    upper_free = base + 44'h400;

    // Keep a line in the other way of the contested line's set
    launch_single(neighbour, "neighbour of the line");
    wait_quiet(2000, "neighbour of the line");

    // Park a warp on each line while the memory holds every fill
    held = '{first, second, line};
    foreach (held[index]) slow_line_cycles[held[index][43:3]] = 600;
    demands = demand_from[0];
    since = cycle;
    foreach (held[index]) begin
      launch_single(held[index], "warp on a held line");
      slots.push_back(last_launch_slot);
    end
    while (outstanding.size() != 3 && cycle - since < 400) @(posedge clk_core);
    if (outstanding.size() != 3) fail($sformatf("%0d held lines outstanding, expected 3", outstanding.size()));

    // Return the three lines back to back and launch a last warp on the third
    release_cycle = cycle + 10;
    return_line_at(first[43:3], release_cycle);
    return_line_at(second[43:3], release_cycle + 2);
    return_line_at(line[43:3], release_cycle + 6);
    while (cycle < release_cycle + offset) @(posedge clk_core);
    launch_queue.push_back(line);
    wait_launched(100, "late warp on the line");
    late_slot = last_launch_slot;
    late_launch = last_launch_cycle;
    foreach (slots[index]) wait_ended(0, slots[index], since, 1600, "warp on a held line");
    wait_ended(0, late_slot, late_launch, 400, "late warp on the line");
    wait_quiet(2000, "lookup held over a last beat");
    expect_demands(demands, 3, $sformatf("three held lines and a late warp on line %h, offset %0d", line[43:3], offset));
    held_demands = demand_from[0] - demands;
    foreach (held[index]) slow_line_cycles.delete(held[index][43:3]);

    // Look up the line and its neighbour again, which must both still be resident
    demands = demand_from[0];
    launch_single(line, "line again");
    wait_quiet(2000, "line again");
    launch_single(neighbour, "neighbour again");
    wait_quiet(2000, "neighbour again");
    expect_demands(demands, 0, $sformatf("line %h and its neighbour in the other way", line[43:3]));
    $display("cycle %0d: late warp on line %h launched %0d cycles after the first fill was due, %0d requests for the three lines, %0d for the line and its neighbour again",
             cycle, line[43:3], offset, held_demands, demand_from[0] - demands);
  endtask

  task automatic run_hazards();
    quad_address_t start;
    quad_address_t first_target;
    quad_address_t second_target;
    Shape shape;
    int latency;
    engines_plain();
    write_control(9'h001);
    settle_control();
    request_ready_percent = 100;

    // Two redirects close together while the first target's loads cross the read stage
    $display("cycle %0d: two redirects of one warp while its new clause hits in the L0", cycle);
    $display("cycle %0d: the engine may not redirect before the marked quadword, so the second one follows it at the earliest", cycle);
    shape = shape_hot();
    shape.clauses_min = 3;
    shape.clauses_max = 3;
    start = make_program(shape);
    first_target = make_program(shape);
    second_target = make_program(shape_short());
    launch_single(start, "warm the start");
    wait_quiet(4000, "warm the start");
    launch_single(first_target, "warm the first target");
    wait_quiet(4000, "warm the first target");
    launch_single(second_target, "warm the second target");
    wait_quiet(4000, "warm the second target");
    for (int gap = 0; gap < 8; gap++) second_redirect(start, first_target, second_target, gap);

    // A second warp's lookup of a line meets the last beat of the first warp's fill
    $display("cycle %0d: lookups of a line around the last beat of its fill", cycle);
    latency = 12;
    latency_min = latency;
    latency_max = latency;
    for (int offset = latency - 8; offset <= latency + 8; offset++) lookup_near_last_beat(offset, latency);
    latency_min = 8;
    latency_max = 40;

    // A warp left parked on a full miss queue once the redirects stop
    $display("cycle %0d: a redirected warp misses while every miss queue entry is held", cycle);
    latency_min = 8;
    latency_max = 8;
    full_queue_redirect(1);
    full_queue_redirect(0);
    latency_min = 8;
    latency_max = 40;

    // A late warp's lookup of a filling line held in the tag stage over the line's last beat
    $display("cycle %0d: lookups of the last of three lines returned back to back, around its last beat", cycle);
    for (int offset = 0; offset <= 12; offset++) compare_held_over_last_beat(offset);

    write_control(9'h1FF);
    settle_control();
    request_ready_percent = 80;
    check_counters("hazards");
  endtask

  `include "cases_warp_state.svh"
  `include "cases_read_stage.svh"
  `include "cases_sequencer.svh"
  `include "cases_second_draw_queues.svh"
  `include "cases_second_draw_control.svh"
