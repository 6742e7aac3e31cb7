// Loader warp state cases

  // ------------------------------------------------------------------
  // Wake order of a full slice

  bit wake_watch = 0;
  int wake_markers[$];
  int wake_successors[$];
  int wake_demands = 0;

  // Record the first quadwords and the demand requests of slice 0
  always @(posedge clk_core) begin
    if (wake_watch && !core_in_reset()) begin
      if (issue_valid[0] && issue_ready[0] && issue_first[0]) begin
        if (issue_empty[0]) wake_markers.push_back(int'(issue_warp[2:0]));
        else wake_successors.push_back(int'(issue_warp[2:0]));
      end
      if (fill_req_valid && fill_req_ready && fill_req_tag[5:3] == 3'd0 && !fill_req_prefetch) wake_demands++;
    end
  end

  function automatic string slot_list(int slots[$]);
    string text;
    text = "";
    foreach (slots[index]) text = {text, $sformatf(" %0d", slots[index])};
    return text;
  endfunction

  function automatic bit in_slot_order(int slots[$]);
    if (slots.size() != SLOTS) return 0;
    foreach (slots[index]) if (slots[index] != index) return 0;
    return 1;
  endfunction

  // Park all eight warps of slice 0 on one cold line and wake them with its fill
  // Slot 7 is selected last at launch, so the woken loads go round robin from slot 0, and the successors that
  // wait behind them go in the same order. The issue pick turns in the same order, so the markers and the
  // successors' first quadwords must leave in slot order.
  task automatic wake_full_slice(input quad_address_t line_start, input quad_address_t successors[SLOTS], input int round);
    quad_address_t programs[$];
    int since;

    // Write a marker for each slot that branches to its successor
    for (int slot = 0; slot < SLOTS; slot++) begin
      quad_address_t marker;
      marker = line_start + quad_address_t'(slot);
      write_clause(marker, 0, 8'h0, 8'h0, 1, 32'(successors[slot] - marker));
      programs.push_back(marker);
    end
    slow_line_cycles[line_start[43:3]] = 200;

    // Launch the warps and watch until every one has ended
    wake_markers.delete();
    wake_successors.delete();
    wake_demands = 0;
    wake_watch = 1;
    since = cycle;
    launch_burst(programs, "warps parked on one line");
    for (int slot = 0; slot < SLOTS; slot++) wait_ended(0, slot, since, 2000, "warp woken by a shared fill");
    wait_quiet(4000, "warps woken by a shared fill");
    wake_watch = 0;
    slow_line_cycles.delete(line_start[43:3]);

    // Check the order of the markers and the successors
    $display("cycle %0d: round %0d, markers in slots%s, successors in slots%s, demand requests %0d", cycle, round, slot_list(wake_markers),
             slot_list(wake_successors), wake_demands);
    if (!in_slot_order(wake_markers)) fail($sformatf("round %0d: woken markers left in slots%s, expected 0 to 7", round, slot_list(wake_markers)));
    if (!in_slot_order(wake_successors)) begin
      fail($sformatf("round %0d: successors of the woken warps left in slots%s, expected 0 to 7", round, slot_list(wake_successors)));
    end
    if (wake_demands != 1) fail($sformatf("round %0d: %0d demand requests, expected one for the shared line", round, wake_demands));
  endtask

  task automatic run_warp_state();
    quad_address_t base;
    quad_address_t successors[SLOTS];
    quad_address_t programs[$];
    wait_quiet(20000, "before the wake cases");
    engines_plain();
    write_control(9'h001);
    settle_control();

    // Keep the successors and both shared lines in different L0 sets
    base = (upper_free + 44'h1000) & ~44'hFF;
    for (int slot = 0; slot < SLOTS; slot++) begin
      successors[slot] = line_clause(base + quad_address_t'(8 * (slot + 1)));
      programs.push_back(successors[slot]);
    end
    upper_free = base + 44'h100;

    // Bring the successors into the L0
    launch_burst(programs, "warm the successors");
    wait_quiet(4000, "warm the successors");

    $display("cycle %0d: a full slice parked on one line and woken by its fill", cycle);
    for (int round = 0; round < 2; round++) wake_full_slice(base + quad_address_t'(8 * (SLOTS + 1 + round)), successors, round);
    write_control(9'h1FF);
    settle_control();
  endtask
