// Miss queue and launch order cases

  // ------------------------------------------------------------------
  // Demand requests of watched lines

  bit queue_watch = 0;
  int queue_demand_cycle[line_address_t];

  always @(posedge clk_core) begin
    if (queue_watch && fill_req_valid && fill_req_ready && fill_req_tag[5:3] == 3'd0 && !fill_req_prefetch) begin
      if (queue_demand_cycle.exists(fill_req_addr) && queue_demand_cycle[fill_req_addr] < 0) queue_demand_cycle[fill_req_addr] = cycle;
    end
  end

  function automatic void watch_demand(quad_address_t line);
    queue_demand_cycle[line[43:3]] = -1;
  endfunction

  function automatic int demand_cycle(quad_address_t line);
    return queue_demand_cycle.exists(line[43:3]) ? queue_demand_cycle[line[43:3]] : -1;
  endfunction

  // ------------------------------------------------------------------
  // Tag parity through every miss queue entry

  // Hold eight cold lines at once, so that each one fills through its own entry, then fetch them again
  // Every line has odd tag parity, because the tag of an even one reads back clean even when its
  // entry loses the parity bit, and the refetch would then hit anyway.
  task automatic parity_through_every_entry();
    quad_address_t base;
    quad_address_t programs[$];
    bit entry_seen[8];
    int demands;
    int since;

    // Place one single-line clause in each of eight sets
    base = (upper_free + 44'h1000) & ~44'hFF;
    if (!(^base[43:8])) base += 44'h100;
    for (int index = 0; index < SLOTS; index++) programs.push_back(line_clause(base + quad_address_t'(8 * index)));
    upper_free = base + 44'h100;
    invalidate_all();

    // Fetch every line while all eight stay outstanding
    foreach (programs[index]) slow_line_cycles[programs[index][43:3]] = 300;
    demands = demand_from[0];
    since = cycle;
    launch_burst(programs, "warps on eight odd-parity lines");
    while (outstanding.size() != SLOTS && cycle - since < 400) @(posedge clk_core);
    if (outstanding.size() != SLOTS) fail($sformatf("%0d odd-parity lines outstanding, expected %0d", outstanding.size(), SLOTS));
    foreach (outstanding[index]) entry_seen[outstanding[index].tag[2:0]] = 1;
    foreach (entry_seen[entry]) if (!entry_seen[entry]) fail($sformatf("no odd-parity line outstanding on miss queue entry %0d", entry));
    wait_quiet(4000, "eight odd-parity lines");
    expect_demands(demands, SLOTS, "first fetch of eight odd-parity lines");
    foreach (programs[index]) slow_line_cycles.delete(programs[index][43:3]);

    // Fetch them again, which must hit in the L0
    demands = demand_from[0];
    launch_burst(programs, "eight odd-parity lines again");
    wait_quiet(4000, "eight odd-parity lines again");
    expect_demands(demands, 0, "eight odd-parity lines, each filled through its own entry");
    $display("cycle %0d: eight odd-parity lines filled through entries 0 to 7, %0d requests when fetched again", cycle, demand_from[0] - demands);
  endtask

  // ------------------------------------------------------------------
  // Two warps parked on a full miss queue

  // Fill all eight entries with slow lines, two of them left behind by holders in slots 0 and 7, then
  // redirect slot 7 and slot 0 in that order to cold lines. Both park until any entry frees. When the
  // line of slot 1 returns, the woken loads go round robin after slot 0, the last warp selected, so
  // slot 7 takes the free entry and its target must be requested ahead of slot 0's.
  task automatic full_queue_wake_order(input int shift);
    quad_address_t base;
    quad_address_t lines[8];
    quad_address_t holders[2];
    quad_address_t targets[2];
    int holder_slots[2];
    int since;
    int release_cycle;
    int first_target;
    int last_target;

    // Place the slow lines, the holders that branch to two of them and the targets
    base = (upper_free + 44'h1000) & ~44'hFF;
    for (int index = 0; index < 8; index++) lines[index] = line_clause(base + quad_address_t'(8 * index));
    for (int index = 0; index < 2; index++) begin
      holders[index] = base + quad_address_t'(8 * (8 + index));
      write_clause(holders[index], 7, 8'h0, 8'h0, 1, 32'(lines[7 * index] - holders[index]));
      targets[index] = line_clause(base + quad_address_t'(8 * (10 + index)));
      watch_demand(targets[index]);
    end
    upper_free = base + 44'h100;
    invalidate_all();
    foreach (lines[index]) slow_line_cycles[lines[index][43:3]] = 1500;

    // Park holder 0, six warps and holder 7 on their lines
    queue_watch = 1;
    since = cycle;
    launch_single(holders[0], "holder in slot 0");
    holder_slots[0] = last_launch_slot;
    wait_demand(0, lines[0][43:3], since, "successor of holder 0");
    for (int index = 1; index < 7; index++) begin
      since = cycle;
      launch_queue.push_back(lines[index]);
      wait_launched(100, "warps on slow lines");
      wait_demand(0, lines[index][43:3], since, "slow line");
    end
    since = cycle;
    launch_single(holders[1], "holder in slot 7");
    holder_slots[1] = last_launch_slot;
    wait_demand(0, lines[7][43:3], since, "successor of holder 7");
    while (warps[0][holder_slots[1]].taken < 7 && cycle - since < 400) @(posedge clk_core);
    if (holder_slots[0] != 0 || holder_slots[1] != 7) fail($sformatf("holders in slots %0d and %0d, expected 0 and 7", holder_slots[0], holder_slots[1]));
    if (outstanding.size() != 8) fail($sformatf("%0d slow lines outstanding, expected 8", outstanding.size()));

    // Redirect slot 7, then slot 0, onto the full queue
    queue_redirect(0, holder_slots[1], targets[1]);
    wait_cycles(20);
    queue_redirect(0, holder_slots[0], targets[0]);
    wait_cycles(30);
    if (demand_cycle(targets[0]) >= 0 || demand_cycle(targets[1]) >= 0) fail("a redirect target was requested while every entry was held");

    // Free one entry, then the rest
    release_cycle = cycle + 10 + shift;
    return_line_at(lines[1][43:3], release_cycle);
    while (demand_cycle(targets[1]) < 0 && demand_cycle(targets[0]) < 0 && cycle < release_cycle + 300) @(posedge clk_core);
    foreach (lines[index]) begin
      return_line_at(lines[index][43:3], cycle + 20 + 10 * index);
      slow_line_cycles.delete(lines[index][43:3]);
    end
    wait_ended(0, holder_slots[0], release_cycle, 1500, "slot 0 parked on a full queue");
    wait_ended(0, holder_slots[1], release_cycle, 1500, "slot 7 parked on a full queue");
    wait_quiet(4000, "two warps parked on a full queue");
    queue_watch = 0;

    first_target = demand_cycle(targets[1]);
    last_target = demand_cycle(targets[0]);
    $display("cycle %0d: full queue, shift %0d, slot 7 target requested %0d and slot 0 target %0d cycles after the release", cycle, shift,
             first_target - release_cycle, last_target - release_cycle);
    if (first_target < 0 || last_target < 0) fail("a target of a warp parked on the full queue was never requested");
    else if (last_target < first_target) fail($sformatf("shift %0d: slot 0 took the freed entry ahead of slot 7, which follows it in the wake order", shift));
    queue_demand_cycle.delete();
  endtask

  // ------------------------------------------------------------------
  // A redirect and a launch that wait behind woken loads

  // Park a holder in slot 0 on a slow successor and six warps on one slow line. Once that line's last beat
  // has left the memory, redirect slot 0 and launch slot 7 in the same cycle, offset cycles later. The
  // redirect reaches the slice a cycle ahead of the launch and is selected first even when both wait behind
  // the woken loads, so slot 0's cold target must be requested ahead of slot 7's.
  // Both targets miss with the same entries free, because the shared line has freed its entry by then and
  // the holder's successor is held until both are requested. Started any earlier, the launch could take the
  // shared line's entry below the redirect's and be requested first.
  task automatic redirect_and_launch_behind_wake(input quad_address_t holder, input quad_address_t successor, input quad_address_t shared,
                                                 input quad_address_t redirect_target, input quad_address_t launch_target, input int offset);
    int since;
    int release_cycle;
    int redirect_request;
    int launch_request;
    int launch_slot;
    int fills_before;
    int last_beat;

    // Park the holder on its successor and six warps on the shared line
    invalidate_all();
    watch_demand(redirect_target);
    watch_demand(launch_target);
    slow_line_cycles[successor[43:3]] = 1500;
    slow_line_cycles[shared[43:3]] = 1500;
    queue_watch = 1;
    since = cycle;
    launch_single(holder, "holder in slot 0");
    wait_demand(0, successor[43:3], since, "successor of the holder");
    while (warps[0][0].taken < 7 && cycle - since < 400) @(posedge clk_core);
    since = cycle;
    for (int slot = 1; slot < 7; slot++) begin
      launch_queue.push_back(shared);
      wait_launched(100, "warps on the shared line");
    end
    wait_cycles(20);
    if (outstanding.size() != 2) fail($sformatf("%0d lines outstanding before the shared line returns, expected 2", outstanding.size()));

    // Return the shared line, then redirect slot 0 and launch slot 7 together
    release_cycle = cycle + 10;
    fills_before = fills_to[0];
    return_line_at(shared[43:3], release_cycle);
    slow_line_cycles.delete(shared[43:3]);
    while (fills_to[0] == fills_before && cycle < release_cycle + 100) @(posedge clk_core);
    last_beat = cycle;
    while (cycle < last_beat + offset) @(posedge clk_core);
    launch_queue.push_back(launch_target);
    queue_redirect(0, 0, redirect_target);
    wait_launched(100, "launch beside the redirect");
    launch_slot = last_launch_slot;
    if (launch_slot != 7) fail($sformatf("launch beside the redirect went to slot %0d, expected 7", launch_slot));
    while ((demand_cycle(redirect_target) < 0 || demand_cycle(launch_target) < 0) && cycle < release_cycle + 400) @(posedge clk_core);

    // Let the holder's abandoned successor return and drain
    return_line_at(successor[43:3], cycle + 10);
    slow_line_cycles.delete(successor[43:3]);
    for (int slot = 0; slot < SLOTS; slot++) wait_ended(0, slot, release_cycle, 1500, "warps behind a shared fill");
    wait_quiet(4000, "redirect and launch behind woken loads");
    queue_watch = 0;

    redirect_request = demand_cycle(redirect_target);
    launch_request = demand_cycle(launch_target);
    $display("cycle %0d: offset %0d, redirect target requested %0d and launch target %0d cycles after the shared line's last beat", cycle,
             offset, redirect_request - last_beat, launch_request - last_beat);
    if (redirect_request < 0 || launch_request < 0) fail($sformatf("offset %0d: a cold target was never requested", offset));
    else if (launch_request < redirect_request) fail($sformatf("offset %0d: the launch of slot %0d was requested ahead of the redirect of slot 0", offset, launch_slot));
    queue_demand_cycle.delete();
  endtask

  task automatic run_queue_cases();
    quad_address_t base;
    quad_address_t holder;
    quad_address_t successor;
    quad_address_t shared;
    quad_address_t redirect_target;
    quad_address_t launch_target;
    wait_quiet(20000, "before the miss queue cases");
    engines_plain();
    write_control(9'h001);
    settle_control();
    request_ready_percent = 100;
    latency_min = 8;
    latency_max = 8;

    $display("cycle %0d: odd-parity tags written through every miss queue entry", cycle);
    parity_through_every_entry();

    // Move the release a cycle in each round, so that the freed entry meets every phase of a load that loops
    // through the select, tag and hit stages
    $display("cycle %0d: two warps redirected onto a full miss queue and woken by one fill", cycle);
    for (int shift = 0; shift < 3; shift++) full_queue_wake_order(shift);

    $display("cycle %0d: a redirect and a launch in one cycle while six woken loads hold the select stage", cycle);
    base = (upper_free + 44'h1000) & ~44'hFF;
    successor = line_clause(base);
    shared = line_clause(base + 44'd8);
    holder = base + 44'd16;
    write_clause(holder, 7, 8'h0, 8'h0, 1, 32'(successor - holder));
    redirect_target = line_clause(base + 44'd24);
    launch_target = line_clause(base + 44'd32);
    upper_free = base + 44'h100;
    for (int offset = 2; offset < 27; offset += 4) redirect_and_launch_behind_wake(holder, successor, shared, redirect_target, launch_target, offset);

    latency_min = 8;
    latency_max = 40;
    request_ready_percent = 80;
    write_control(9'h1FF);
    settle_control();
  endtask
