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

  task automatic run_read_stage();
    $display("cycle %0d: next-line prefetch ahead of a clause that crosses into the line", cycle);
    prefetch_ahead_of_crossing();
    $display("cycle %0d: issue rate of two-instruction clauses behind odd headers, loaded from the L0", cycle);
    block_clause_rate(1);
    $display("cycle %0d: issue rate of three-instruction clauses behind even headers, loaded from the L0", cycle);
    block_clause_rate(0);
  endtask
