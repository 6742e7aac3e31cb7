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

  task automatic run_sequencer_cases();
    run_release_end_redirect();
    run_launches_behind_redirects();
  endtask
