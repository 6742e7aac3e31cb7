// Read stage and next-line prefetch cases

  // ------------------------------------------------------------------
  // Next-line prefetch

  // Requests for each slice's watched line and the line after it
  bit prefetch_watch = 0;
  line_address_t watched_line[SLICES];
  int watched_demands[SLICES][2];
  int watched_prefetches[SLICES][2];
  int watched_demand_cycle[SLICES];
  int watched_prefetch_cycle[SLICES];

  always @(posedge clk_core) begin
    if (prefetch_watch && fill_req_valid && fill_req_ready) begin
      int slice;
      slice = int'(fill_req_tag[5:3]);
      for (int step = 0; step < 2; step++) begin
        if (fill_req_addr == watched_line[slice] + line_address_t'(step)) begin
          if (fill_req_prefetch) begin
            watched_prefetches[slice][step]++;
            watched_prefetch_cycle[slice] = cycle;
          end else begin
            watched_demands[slice][step]++;
            watched_demand_cycle[slice] = cycle;
          end
        end
      end
    end
  end

  localparam int PREFETCH_HOLD_CYCLES = 150;
  localparam int PREFETCH_LEAD_CYCLES = 60;

  // Launch one warp into each slice on a clause that runs from a cold line into the next one
  // The first line comes back late, so the probe of the second line must leave while the warp waits, and the
  // clause's second part must then merge with that request or hit its fill instead of asking again.
  task automatic prefetch_ahead_of_crossing();
    quad_address_t programs[$];
    int shortest;
    int longest;
    write_control(9'h1FF);
    settle_control();
    for (int slice = 0; slice < SLICES; slice++) begin
      quad_address_t base;
      base = allocate(12, 0, 0);
      write_clause(base + 44'd4, 7, 8'h0, 8'h0, 2, 32'h0);
      programs.push_back(base + 44'd4);
      watched_line[slice] = base[43:3];
      slow_line_cycles[base[43:3]] = PREFETCH_HOLD_CYCLES;
      watched_demands[slice] = '{0, 0};
      watched_prefetches[slice] = '{0, 0};
    end
    prefetch_watch = 1;
    launch_burst(programs, "warps on clauses across two cold lines");
    wait_quiet(4000, "clauses across two cold lines");
    prefetch_watch = 0;

    shortest = PREFETCH_HOLD_CYCLES;
    longest = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      int lead;
      lead = watched_prefetch_cycle[slice] - watched_demand_cycle[slice];
      if (lead < shortest) shortest = lead;
      if (lead > longest) longest = lead;
      slow_line_cycles.delete(watched_line[slice]);
      if (watched_demands[slice][0] != 1) begin
        fail($sformatf("slice %0d: %0d demand requests for line %h, expected 1", slice, watched_demands[slice][0], watched_line[slice]));
      end
      if (watched_prefetches[slice][1] != 1) begin
        fail($sformatf("slice %0d: %0d prefetch requests for line %h after a demand miss on the line before, expected 1", slice,
                       watched_prefetches[slice][1], watched_line[slice] + 41'd1));
      end else if (lead < 0 || lead > PREFETCH_LEAD_CYCLES) begin
        fail($sformatf("slice %0d: prefetch of line %h left %0d cycles after the demand for the line before, expected 0 to %0d", slice,
                       watched_line[slice] + 41'd1, lead, PREFETCH_LEAD_CYCLES));
      end
      if (watched_demands[slice][1] != 0) begin
        fail($sformatf("slice %0d: %0d demand requests for the clause's second line %h, expected none", slice, watched_demands[slice][1],
                       watched_line[slice] + 41'd1));
      end
    end
    $display("cycle %0d: prefetch requests %0d to %0d cycles after the demand misses", cycle, shortest, longest);
  endtask

  // ------------------------------------------------------------------
  // Read stage throughput

  // Chain of clauses, each in its own aligned block of four quadwords and ending on the block's last one
  // An odd header leaves its two instructions in one aligned pair, while the three instructions behind an
  // even header must be realigned.
  function automatic quad_address_t block_chain(int clauses, bit odd_header);
    quad_address_t base;
    int count;
    base = allocate(4 * clauses, 0, 0) + quad_address_t'(odd_header);
    count = odd_header ? 2 : 3;
    for (int index = 0; index < clauses; index++) begin
      bit last;
      last = index == clauses - 1;
      write_clause(base + quad_address_t'(4 * index), count, 8'h0, 8'h0, last ? 2 : 1, last ? 32'h0 : 32'h4);
    end
    return base;
  endfunction

  localparam int BLOCK_CHAIN_CLAUSES = 64;
  localparam real BLOCK_RATE_LIMIT = 90.0;

  // Measure each slice's issue rate while eight of its warps run the chain from the L0
  // The loader reads a pair a cycle, the next load reads in the cycle after, and realignment adds one cycle
  // at the end of a clause, so either shape costs the loader one cycle per instruction. With two clause
  // slots in each of eight warps the loader's round trip is covered, so the slice must issue close to one
  // quadword a cycle.
  task automatic block_clause_rate(input bit odd_header);
    quad_address_t chain;
    quad_address_t programs[$];
    string shape;
    int taken[SLICES];
    int cycles[SLICES];
    int calm;
    shape = odd_header ? "two-instruction clauses behind odd headers" : "three-instruction clauses behind even headers";
    engines_plain();
    chain = block_chain(BLOCK_CHAIN_CLAUSES, odd_header);

    // Warm every slice's L0
    for (int slice = 0; slice < SLICES; slice++) programs.push_back(chain);
    launch_burst(programs, "warm the block chain");
    wait_quiet(8000, "warm the block chain");

    // Count while a slice holds eight warps and none has ended
    for (int slice = 0; slice < SLICES; slice++) begin
      taken[slice] = 0;
      cycles[slice] = 0;
    end
    for (int index = 0; index < SLICES * SLOTS; index++) launch_queue.push_back(chain);
    calm = 0;
    for (int count = 0; count < 8000 && calm < 40; count++) begin
      @(posedge clk_core);
      calm = is_quiet() ? calm + 1 : 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        bit full;
        full = resident_in(slice) == SLOTS;
        for (int slot = 0; slot < SLOTS; slot++) full &= !warps[slice][slot].ended;
        if (!full) continue;
        cycles[slice]++;
        if (issue_valid[slice] && issue_ready[slice]) taken[slice]++;
      end
    end
    if (calm < 40) fail($sformatf("warps on %s did not finish within 8000 cycles", shape));

    for (int slice = 0; slice < SLICES; slice++) begin
      real rate;
      rate = cycles[slice] == 0 ? 0.0 : 100.0 * taken[slice] / cycles[slice];
      $display("slice %0d: %0d quadwords in %0d cycles with eight warps, %0.1f%%", slice, taken[slice], cycles[slice], rate);
      if (cycles[slice] < 200) begin
        fail($sformatf("slice %0d held eight warps on %s for only %0d cycles", slice, shape, cycles[slice]));
      end else if (rate < BLOCK_RATE_LIMIT) begin
        fail($sformatf("slice %0d issued %s at %0.1f%%, below %0.0f%%", slice, shape, rate, BLOCK_RATE_LIMIT));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Loads that hand on two lines

  localparam int CROSSING_WARM_CYCLES = 400;
  localparam int CROSSING_WINDOW_CYCLES = 1000;
  localparam int CROSSING_LEAST_QUADS = 980;

  // Loop every warp of the block over three clauses 16 quadwords apart, and count each slice's quadwords
  // Slice s gets the clause count and header offset of its own entry, and the launches go to the slices in
  // turn, so that each slice holds eight warps on its own loop. The clauses of slices 0 to 6 reach into a third
  // line. Those of slice 7 start a line and touch two, as a reference.
  task automatic crossing_clause_rate();
    int counts[SLICES];
    int offsets[SLICES];
    quad_address_t loops[SLICES];
    quad_address_t finish;
    quad_address_t programs[$];
    int taken[SLICES];
    counts = '{15, 15, 15, 11, 11, 11, 9, 15};
    offsets = '{6, 5, 7, 5, 6, 7, 7, 0};
    engines_plain();
    write_control(9'h1FF);
    settle_control();

    // Lay out each slice's loop and a common ending clause
    for (int slice = 0; slice < SLICES; slice++) begin
      quad_address_t start;
      start = allocate(56, 0, 0) + quad_address_t'(offsets[slice]);
      write_clause(start, counts[slice], 8'h0, 8'h0, 1, 32'd16);
      write_clause(start + 44'd16, counts[slice], 8'h0, 8'h0, 1, 32'd16);
      write_clause(start + 44'd32, counts[slice], 8'h0, 8'h0, 1, -32'sd32);
      loops[slice] = start;
    end
    finish = allocate(2, 0, 0);
    write_clause(finish, 1, 8'h0, 8'h0, 2, 32'h0);

    // Launch, let every line come in, then count each slice's quadwords
    for (int index = 0; index < SLICES * SLOTS; index++) programs.push_back(loops[index % SLICES]);
    launch_burst(programs, "warps on clauses that reach a third line");
    wait_cycles(CROSSING_WARM_CYCLES);
    for (int slice = 0; slice < SLICES; slice++) taken[slice] = taken_count[slice];
    wait_cycles(CROSSING_WINDOW_CYCLES);
    for (int slice = 0; slice < SLICES; slice++) begin
      taken[slice] = taken_count[slice] - taken[slice];
      $display("slice %0d: %0d quadwords in %0d cycles from clauses of count %0d with headers at line offset %0d", slice, taken[slice],
               CROSSING_WINDOW_CYCLES, counts[slice], offsets[slice]);
      if (taken[slice] < CROSSING_LEAST_QUADS) begin
        fail($sformatf("slice %0d issued %0d quadwords in %0d cycles from clauses of count %0d at line offset %0d, expected at least %0d", slice,
                       taken[slice], CROSSING_WINDOW_CYCLES, counts[slice], offsets[slice], CROSSING_LEAST_QUADS));
      end
    end

    // End every loop
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) queue_redirect(slice, slot, finish);
    end
    wait_quiet(4000, "clauses that reach a third line");
  endtask

  localparam int BEHIND_LOOPS_BOUND_CYCLES = 300;

  // Launch three warps of slice 0 on loops, then a warp on a cached clause of 11 instructions that reaches a
  // third line. The loops' clauses of one or two instructions branch to themselves and keep the loader busy,
  // and the late warp must still end within the bound. Its header sits at line offset 5 or 7, and it is
  // launched 30 to 40 cycles after the last loop. Each round first runs the loops once and ends them, so that
  // every round starts from the same loader state.
  task automatic crossing_behind_loops();
    int loop_offsets[3];
    int loop_counts[3];
    int header_offsets[2];
    quad_address_t loops[$];
    quad_address_t starts[$];
    quad_address_t finish;
    int rounds;
    int starved;
    int longest;
    loop_offsets = '{6, 0, 3};
    loop_counts = '{2, 1, 2};
    header_offsets = '{5, 7};
    engines_plain();
    write_control(9'h101);
    settle_control();

    // Lay out the two long clauses with their end markers, an ending clause beside them, and the loops
    foreach (header_offsets[index]) begin
      quad_address_t start;
      start = allocate(24, 0, 0) + quad_address_t'(header_offsets[index]);
      write_clause(start, 11, 8'h0, 8'h0, 0, 32'h0);
      write_clause(start + 44'd12, 0, 8'h0, 8'h0, 2, 32'h0);
      starts.push_back(start);
    end
    finish = starts[0] + 44'd13;
    write_clause(finish, 1, 8'h0, 8'h0, 2, 32'h0);
    foreach (loop_offsets[index]) begin
      quad_address_t loop;
      loop = allocate(16, 0, 0) + quad_address_t'(loop_offsets[index]);
      write_clause(loop, loop_counts[index], 8'h0, 8'h0, 1, 32'h0);
      loops.push_back(loop);
    end
    launch_burst(starts, "warm the long clauses");
    wait_quiet(2000, "warm the long clauses");

    rounds = 0;
    starved = 0;
    longest = 0;
    foreach (starts[layout]) begin
      $display("cycle %0d: header at line offset %0d behind three loops", cycle, header_offsets[layout]);
      for (int delay = 30; delay <= 40; delay += 2) begin
        int slot;
        int since;
        bit ended;

        // Run the loops once and end them
        foreach (loops[index]) launch_queue.push_back(loops[index]);
        wait_launched(100, "loops");
        since = cycle;
        foreach (loops[index]) while (warps[0][index].taken < 4 && cycle - since < 400) @(posedge clk_core);
        foreach (loops[index]) queue_redirect(0, index, finish);
        wait_quiet(2000, "loops run once");

        // Start the loops again, then the long clause delay cycles after the last of them
        foreach (loops[index]) launch_queue.push_back(loops[index]);
        wait_launched(100, "loops");
        wait_cycles(delay);
        launch_queue.push_back(starts[layout]);
        wait_launched(100, "warp behind the loops");
        slot = last_launch_slot;
        since = last_launch_cycle;
        while (!warps[0][slot].ended && cycle - since < BEHIND_LOOPS_BOUND_CYCLES) @(posedge clk_core);
        ended = warps[0][slot].ended;
        rounds++;
        if (!ended) begin
          starved++;
          fail($sformatf("slice 0 warp %0d on a clause at line offset %0d, launched %0d cycles after three loops, took %0d quadwords in %0d cycles",
                         slot, header_offsets[layout], delay, warps[0][slot].taken, BEHIND_LOOPS_BOUND_CYCLES));
        end else if (warps[0][slot].ended_cycle - since > longest) begin
          longest = warps[0][slot].ended_cycle - since;
        end

        // End the loops, which frees a starved warp
        foreach (loops[index]) queue_redirect(0, index, finish);
        wait_ended(0, slot, since, 2000, "warp behind the loops");
        wait_quiet(2000, "loops and a long clause");
      end
    end
    $display("cycle %0d: %0d rounds behind three loops, %0d starved, the others ended within %0d cycles of their launch", cycle, rounds,
             starved, longest);
    write_control(9'h1FF);
    settle_control();
  endtask

  task automatic run_read_stage();
    $display("cycle %0d: next-line prefetch ahead of a clause that crosses into the line", cycle);
    prefetch_ahead_of_crossing();
    $display("cycle %0d: issue rate of two-instruction clauses behind odd headers, loaded from the L0", cycle);
    block_clause_rate(1);
    $display("cycle %0d: issue rate of three-instruction clauses behind even headers, loaded from the L0", cycle);
    block_clause_rate(0);
    $display("cycle %0d: issue rate of clauses that reach a third line, loaded from the L0", cycle);
    crossing_clause_rate();
    $display("cycle %0d: a clause that reaches a third line behind three loops", cycle);
    crossing_behind_loops();
  endtask
