// Brail-IFU top-level testbench

`timescale 1ns/1ps

module brail_ifu_tb;

  import ifu_tb_pkg::*;

  // Run selection
  string test_name;
  int seed;
  real core_period_ns;
  real reg_period_ns;

  // Clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic test_mode;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  // Issue, redirect and release
  logic [SLICES-1:0] issue_valid;
  logic [SLICES-1:0] issue_ready;
  logic [128*SLICES-1:0] issue_data;
  logic [3*SLICES-1:0] issue_warp;
  logic [SLICES-1:0] issue_first;
  logic [SLICES-1:0] issue_last;
  logic [SLICES-1:0] issue_end;
  logic [SLICES-1:0] issue_empty;
  logic [8*SLICES-1:0] issue_dep_set;
  logic [SLICES-1:0] issue_redirected;
  logic [SLICES-1:0] redirect_valid;
  logic [3*SLICES-1:0] redirect_warp;
  logic [44*SLICES-1:0] redirect_pc;
  logic [SLICES-1:0] release_valid;
  logic [3*SLICES-1:0] release_warp;
  logic [8*SLICES-1:0] release_dep;
  logic [SLICES-1:0] release_end;

  // Fill port
  logic fill_req_valid;
  logic fill_req_ready;
  logic [40:0] fill_req_addr;
  logic [5:0] fill_req_tag;
  logic fill_req_prefetch;
  logic fill_rsp_valid;
  logic [5:0] fill_rsp_tag;
  logic [255:0] fill_rsp_data;
  logic fill_rsp_credit;

  // Launch port
  logic launch_valid;
  logic launch_ready;
  logic [43:0] launch_pc;
  logic [2:0] launch_slice;
  logic [2:0] launch_slot;

  // Register port
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  brail_ifu dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_data(issue_data),
    .issue_warp(issue_warp),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_end(issue_end),
    .issue_empty(issue_empty),
    .issue_dep_set(issue_dep_set),
    .issue_redirected(issue_redirected),
    .redirect_valid(redirect_valid),
    .redirect_warp(redirect_warp),
    .redirect_pc(redirect_pc),
    .release_valid(release_valid),
    .release_warp(release_warp),
    .release_dep(release_dep),
    .release_end(release_end),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_req_tag(fill_req_tag),
    .fill_req_prefetch(fill_req_prefetch),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_tag(fill_rsp_tag),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_credit(fill_rsp_credit),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_pc(launch_pc),
    .launch_slice(launch_slice),
    .launch_slot(launch_slot),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  // ------------------------------------------------------------------
  // Verdict

  int errors = 0;
  int error_limit = 20;
  int cycle = 0;
  bit trace = 0;
  int reg_cycle = 0;

  // Random inputs before a reset, with every check off
  bit scramble = 0;

  function automatic void fail(string text);
    if (scramble) return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (image_errors != 0) fail($sformatf("%0d bench errors in the program image", image_errors));
    if (errors == 0) begin
      $display("run %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    clk_core = 0;
    core_period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start clk_reg off the core's edges, since the two are asynchronous
  initial begin
    clk_reg = 0;
    reg_period_ns = 5.0;
    #(1.37);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Inputs as decided at an edge, applied a quarter period later
  logic [SLICES-1:0] next_issue_ready = '0;
  logic [SLICES-1:0] next_redirect_valid = '0;
  logic [3*SLICES-1:0] next_redirect_warp = '0;
  logic [44*SLICES-1:0] next_redirect_pc = '0;
  logic [SLICES-1:0] next_release_valid = '0;
  logic [3*SLICES-1:0] next_release_warp = '0;
  logic [8*SLICES-1:0] next_release_dep = '0;
  logic [SLICES-1:0] next_release_end = '0;
  logic next_fill_req_ready = 0;
  logic next_fill_rsp_valid = 0;
  logic [5:0] next_fill_rsp_tag = '0;
  logic [255:0] next_fill_rsp_data = '0;
  logic next_launch_valid = 0;
  logic [43:0] next_launch_pc = '0;

  // Drive the core inputs clear of the edge, since the slices clock their pin registers through gates
  always @(posedge clk_core) begin
    #(core_period_ns / 4.0);
    if (scramble) begin
      issue_ready = SLICES'(random_source.next());
      redirect_valid = SLICES'(random_source.next());
      redirect_warp = {random_source.next(), random_source.next()};
      redirect_pc = {11{random_source.next()}};
      release_valid = SLICES'(random_source.next());
      release_warp = {random_source.next(), random_source.next()};
      release_dep = {random_source.next(), random_source.next()};
      release_end = SLICES'(random_source.next());
      fill_req_ready = random_source.chance(50);
      fill_rsp_valid = random_source.chance(50);
      fill_rsp_tag = 6'(random_source.next());
      fill_rsp_data = {8{random_source.next()}};
      launch_valid = random_source.chance(50);
      launch_pc = {random_source.next(), random_source.next()};
    end else begin
      issue_ready = next_issue_ready;
      redirect_valid = next_redirect_valid;
      redirect_warp = next_redirect_warp;
      redirect_pc = next_redirect_pc;
      release_valid = next_release_valid;
      release_warp = next_release_warp;
      release_dep = next_release_dep;
      release_end = next_release_end;
      fill_req_ready = next_fill_req_ready;
      fill_rsp_valid = next_fill_rsp_valid;
      fill_rsp_tag = next_fill_rsp_tag;
      fill_rsp_data = next_fill_rsp_data;
      launch_valid = next_launch_valid;
      launch_pc = next_launch_pc;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // ------------------------------------------------------------------
  // Reset tracking

  // Core edges since rst_core_n last rose, and since it last fell
  int core_high_cycles = 0;
  int core_low_cycles = 0;
  int reg_high_cycles = 0;
  int reg_low_cycles = 0;
  int memory_late = 0;
  bit memory_up = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_high_cycles <= core_high_cycles + 1;
      core_low_cycles <= 0;
    end else begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      reg_high_cycles <= reg_high_cycles + 1;
      reg_low_cycles <= 0;
    end else begin
      reg_low_cycles <= reg_low_cycles + 1;
      reg_high_cycles <= 0;
    end
  end

  // Core logic behind the ports is certainly in reset
  // test_mode takes the two synchronizer stages out of the path
  function automatic bit core_in_reset();
    return (!rst_core_n && core_low_cycles >= (test_mode ? 2 : 4)) || (rst_core_n && core_high_cycles < (test_mode ? 1 : 3));
  endfunction

  function automatic bit reg_in_reset();
    return (!rst_reg_n && reg_low_cycles >= 3) || (rst_reg_n && reg_high_cycles < 2);
  endfunction

  // Outputs that must be low while the core is in reset
  always @(posedge clk_core) begin
    if (core_in_reset()) begin
      if (issue_valid != 0) fail($sformatf("issue_valid %b during core reset", issue_valid));
      if (fill_req_valid) fail("fill_req_valid during core reset");
      if (launch_ready) fail("launch_ready during core reset");
      if (fill_rsp_credit) fail("fill_rsp_credit during core reset");
    end
  end

  // ------------------------------------------------------------------
  // Register enables in effect in the core

  typedef struct {
    int id;
    logic [8:0] value;
    real deadline;
  } control_change_t;

  localparam real NEVER = 1.0e30;
  int control_changes = 0;

  logic [31:0] control_register = CONTROL_RESET;
  logic [8:0] control_stable = 9'h1FF;
  control_change_t control_pending[$];

  function automatic real control_bound_ns();
    return CONTROL_CORE_CYCLES * core_period_ns + CONTROL_REG_CYCLES * reg_period_ns;
  endfunction

  function automatic logic [8:0] control_allowed();
    logic [8:0] allowed;
    allowed = control_stable;
    foreach (control_pending[index]) allowed |= control_pending[index].value;
    return allowed;
  endfunction

  // Let a value act from its request on, and require it once its bound has passed
  function automatic int control_changed(logic [8:0] value, real extra_ns);
    control_change_t change;
    control_changes++;
    change.id = control_changes;
    change.value = value;
    change.deadline = extra_ns >= NEVER ? NEVER : $realtime + control_bound_ns() + extra_ns;
    control_pending.push_back(change);
    if (trace) $display("cycle %0d: CONTROL %h may act from now", cycle, value);
    return change.id;
  endfunction

  function automatic void control_bound_from_now(int id);
    foreach (control_pending[index]) begin
      if (control_pending[index].id == id) control_pending[index].deadline = $realtime + control_bound_ns();
    end
  endfunction

  always @(posedge clk_core) begin
    while (control_pending.size() != 0 && control_pending[0].deadline <= $realtime) begin
      control_stable = control_pending[0].value;
      void'(control_pending.pop_front());
    end
  end

  // The register side sends its control set after a core reset, before launches resume
  always @(posedge rst_core_n) begin
    control_stable = control_register[8:0];
  end

  always @(negedge rst_reg_n) control_register = CONTROL_RESET;

  always @(posedge rst_reg_n) begin
    void'(control_changed(9'h1FF, (STATUS_RESET_REG_CYCLES + 1) * reg_period_ns));
  end

  // ------------------------------------------------------------------
  // Engines

  typedef struct {
    int due;
    int slot;
    logic [7:0] mask;
    bit finish;
  } release_t;

  // A redirect with after_marked waits in its queue until gap cycles after the warp's marked quadword is taken,
  // and one with after_end until gap cycles after the warp has taken issue_end
  typedef struct {
    int slot;
    quad_address_t pc;
    bit after_marked;
    bit after_end;
    int gap;
  } redirect_t;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_HOLD = 3;

  Warp warps[SLICES][SLOTS];
  release_t release_queue[SLICES][$];
  redirect_t redirect_queue[SLICES][$];
  quad_address_t redirect_targets[$];

  int ready_mode[SLICES];
  int ready_percent = 70;
  int release_min = 1;
  int release_max = 8;
  int release_hold_slice = -1;
  int redirect_permille = 0;
  bit redirect_ended = 0;
  int stuck_cycles = 6000;

  // Port figures since the last core reset, as the counters see them
  int taken_count[SLICES];
  int stall_count[SLICES];
  int measure_taken[SLICES];
  int resident_cycles[SLICES];
  int ready_cycles[SLICES];
  bit measure_rate = 0;
  bit measure_gap = 0;
  int largest_gap = 0;
  int largest_long_gap = 0;
  int gap_samples = 0;
  int last_quad_cycle[SLICES][SLOTS];
  bit reserved_reached[SLICES];
  bit reserved_possible[SLICES];
  int redirects_sent = 0;
  int redirects_with_release = 0;
  int redirects_after_end = 0;
  int stale_seen = 0;
  int stale_most = 0;
  int marked_cycle[SLICES][SLOTS];

  // Issue outputs of the previous edge, to hold a waiting quadword still
  logic [SLICES-1:0] held_valid;
  logic [175:0] held_fields[SLICES];

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_mode[slice] = READY_ALWAYS;
      taken_count[slice] = 0;
      stall_count[slice] = 0;
      measure_taken[slice] = 0;
      reserved_reached[slice] = 0;
      reserved_possible[slice] = 0;
      held_fields[slice] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        warps[slice][slot] = new();
        last_quad_cycle[slice][slot] = 0;
      end
    end
    held_valid = '0;
  end

  function automatic logic [175:0] issue_fields(int slice);
    return {issue_data[128*slice +: 128], issue_warp[3*slice +: 3], issue_first[slice], issue_last[slice], issue_end[slice],
            issue_empty[slice], issue_dep_set[8*slice +: 8], issue_redirected[slice], 32'b0};
  endfunction

  function automatic int active_warps();
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) total += warps[slice][slot].active;
    end
    return total;
  endfunction

  function automatic int resident_in(int slice);
    int total;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++) total += warps[slice][slot].active;
    return total;
  endfunction

  function automatic int pending_releases();
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) total += release_queue[slice].size();
    return total;
  endfunction

  function automatic void schedule_release(int slice, int slot, logic [7:0] mask, bit finish);
    release_t entry;
    int delay;
    delay = random_source.range(release_min, release_max);
    if (slice == release_hold_slice) delay = 1000000;
    entry.due = cycle + delay;
    entry.slot = slot;
    entry.mask = mask;
    entry.finish = finish;
    // Keep the end of a warp behind its own dependency releases
    if (finish) begin
      foreach (release_queue[slice][index]) begin
        if (release_queue[slice][index].slot == slot && release_queue[slice][index].due > entry.due) entry.due = release_queue[slice][index].due;
      end
    end
    release_queue[slice].push_back(entry);
  endfunction

  // Compare one taken quadword with the expected stream of its path
  function automatic void compare_quad(int slice, int slot, Cursor path, string what);
    logic [127:0] data;
    data = issue_data[128*slice +: 128];
    if (path.done) begin
      fail($sformatf("slice %0d warp %0d: %s quadword after the end of its program", slice, slot, what));
      return;
    end
    if (data !== path.data() || issue_first[slice] !== path.first() || issue_last[slice] !== path.last() ||
        issue_end[slice] !== path.is_end() || issue_empty[slice] !== path.empty() || issue_dep_set[8*slice +: 8] !== path.dep_set()) begin
      fail($sformatf("slice %0d warp %0d: %s quadword differs at %s: data %h first %b last %b end %b empty %b dep_set %h, expected %h %b %b %b %b %h",
                     slice, slot, what, path.where(), data, issue_first[slice], issue_last[slice], issue_end[slice], issue_empty[slice],
                     issue_dep_set[8*slice +: 8], path.data(), path.first(), path.last(), path.is_end(), path.empty(), path.dep_set()));
    end
  endfunction

  // Check a clause's dependency slots at its first quadword, then mark its set slots
  function automatic void check_dependencies(int slice, int slot, Cursor path);
    Warp warp;
    logic [7:0] needed;
    warp = warps[slice][slot];
    needed = path.wait_mask | path.dep_set();
    if ((needed & warp.busy) != 0) begin
      fail($sformatf("slice %0d warp %0d: %s issued while slots %b are busy (wait %b set %b)", slice, slot, path.where(), needed & warp.busy,
                     path.wait_mask, path.dep_set()));
    end
    for (int dependency = 0; dependency < 8; dependency++) begin
      if (needed[dependency] && cycle < warp.released_cycle[dependency] + 2) begin
        fail($sformatf("slice %0d warp %0d: %s issued %0d cycles after slot %0d was released", slice, slot, path.where(),
                       cycle - warp.released_cycle[dependency], dependency));
      end
    end
    warp.busy |= path.dep_set();
  endfunction

  function automatic void take_quad(int slice);
    int slot;
    Warp warp;
    bit redirected;
    slot = int'(issue_warp[3*slice +: 3]);
    warp = warps[slice][slot];
    redirected = issue_redirected[slice];
    if (trace) begin
      $display("cycle %0d: slice %0d warp %0d takes %h first %b last %b end %b empty %b dep_set %h redirected %b", cycle, slice, slot,
               issue_data[128*slice +: 128], issue_first[slice], issue_last[slice], issue_end[slice], issue_empty[slice],
               issue_dep_set[8*slice +: 8], redirected);
    end
    taken_count[slice]++;
    if (measure_rate && !issue_empty[slice]) measure_taken[slice]++;
    if (!warp.active) begin
      fail($sformatf("slice %0d: quadword for warp %0d, which is not resident", slice, slot));
      return;
    end
    warp.progress_cycle = cycle;
    warp.taken++;

    // Drain the old path until the new one is marked
    if (warp.redirect_pending && !redirected) begin
      warp.stale++;
      stale_seen++;
      if (warp.stale > stale_most) stale_most = warp.stale;
      if (warp.stale > STALE_LIMIT) begin
        fail($sformatf("slice %0d warp %0d: %0d quadwords of the old path after a redirect", slice, slot, warp.stale));
      end
      compare_quad(slice, slot, warp.old_path, "drained");
      if (!warp.old_path.done) begin
        // A drained clause will not complete, so free its slots at once
        if (warp.old_path.first()) begin
          check_dependencies(slice, slot, warp.old_path);
          if (warp.old_path.dep_set() != 0) schedule_release(slice, slot, warp.old_path.dep_set(), 0);
        end
        warp.old_path.advance();
      end
      return;
    end
    if (redirected && !warp.redirect_pending) begin
      fail($sformatf("slice %0d warp %0d: issue_redirected with no redirect outstanding", slice, slot));
    end
    if (redirected) begin
      warp.redirect_pending = 0;
      marked_cycle[slice][slot] = cycle;
    end
    if (warp.ended) begin
      fail($sformatf("slice %0d warp %0d: quadword after issue_end", slice, slot));
      return;
    end

    compare_quad(slice, slot, warp.path, redirected ? "first redirected" : "next");
    if (warp.path.done) return;
    if (redirected && !warp.path.first()) fail($sformatf("slice %0d warp %0d: issue_redirected inside a clause", slice, slot));
    if (warp.path.first()) begin
      check_dependencies(slice, slot, warp.path);
      if (measure_gap && !redirected && warp.taken > 1 && gap_header.exists(warp.path.header_address)) begin
        int gap;
        gap = cycle - last_quad_cycle[slice][slot];
        if (gap_header[warp.path.header_address] == 1) begin
          gap_samples++;
          if (gap > largest_gap) largest_gap = gap;
        end else if (gap > largest_long_gap) begin
          largest_long_gap = gap;
        end
      end
    end
    last_quad_cycle[slice][slot] = cycle;
    if (warp.path.kind == 3 && warp.path.last()) reserved_reached[slice] = 1;
    if (warp.path.is_end()) begin
      warp.ended = 1;
      warp.ended_cycle = cycle;
      schedule_release(slice, slot, warp.path.dep_set(), 1);
    end else if (warp.path.last() && warp.path.dep_set() != 0) begin
      schedule_release(slice, slot, warp.path.dep_set(), 0);
    end
    warp.path.advance();
  endfunction

  // Pick this cycle's release of one slice, early for a warp that is being redirected
  function automatic int next_release(int slice, int preferred);
    for (int index = 0; index < release_queue[slice].size(); index++) begin
      if (release_queue[slice][index].slot == preferred && !release_queue[slice][index].finish) return index;
    end
    for (int index = 0; index < release_queue[slice].size(); index++) begin
      release_t entry;
      bit blocked;
      entry = release_queue[slice][index];
      if (entry.due > cycle) continue;
      blocked = 0;
      if (entry.finish) begin
        for (int other = 0; other < index; other++) begin
          if (release_queue[slice][other].slot == entry.slot) blocked = 1;
        end
      end
      if (!blocked) return index;
    end
    return -1;
  endfunction

  function automatic bit redirect_due(int slice);
    redirect_t request;
    if (redirect_queue[slice].size() == 0) return 0;
    request = redirect_queue[slice][0];
    if (request.after_end) return warps[slice][request.slot].ended && cycle >= warps[slice][request.slot].ended_cycle + request.gap;
    if (!request.after_marked) return 1;
    return !warps[slice][request.slot].redirect_pending && cycle >= marked_cycle[slice][request.slot] + request.gap;
  endfunction

  // Choose a warp that can take a redirect in traffic, with redirect_ended also one that holds its release_end
  function automatic int redirect_candidate(int slice);
    int start;
    start = random_source.below(SLOTS);
    for (int step = 0; step < SLOTS; step++) begin
      int slot;
      Warp warp;
      slot = (start + step) % SLOTS;
      warp = warps[slice][slot];
      if (!warp.active || warp.redirect_pending) continue;
      if (warp.ended ? redirect_ended : warp.path.remaining(STALE_LIMIT + 10) > STALE_LIMIT + 8) return slot;
    end
    return -1;
  endfunction

  // Turn a queued release_end into a plain release of its slots, or drop it where it names none
  function automatic void withdraw_release_end(int slice, int slot);
    for (int index = release_queue[slice].size() - 1; index >= 0; index--) begin
      if (release_queue[slice][index].slot == slot && release_queue[slice][index].finish) begin
        release_queue[slice][index].finish = 0;
        if (release_queue[slice][index].mask == 0) release_queue[slice].delete(index);
      end
    end
  endfunction

  function automatic void send_redirect(int slice, int slot, quad_address_t pc);
    Warp warp;
    warp = warps[slice][slot];
    next_redirect_valid[slice] <= 1;
    next_redirect_warp[3*slice +: 3] <= 3'(slot);
    next_redirect_pc[44*slice +: 44] <= pc;
    redirects_sent++;
    if (trace) $display("cycle %0d: slice %0d warp %0d redirected to %h", cycle, slice, slot, pc);
    if (!warp.active) return;

    // Free the slots of a clause cut off in the middle
    if (!warp.path.done && !warp.path.first() && warp.path.dep_set() != 0) begin
      schedule_release(slice, slot, warp.path.dep_set(), 0);
    end

    // Keep an ended warp resident, since the release_end that it was waiting for is withdrawn
    if (warp.ended) begin
      withdraw_release_end(slice, slot);
      redirects_after_end++;
    end
    warp.redirect(pc);
    if (warp.path.reaches_reserved()) reserved_possible[slice] = 1;
  endfunction

  function automatic void reset_engines();
    for (int slice = 0; slice < SLICES; slice++) begin
      release_queue[slice].delete();
      redirect_queue[slice].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        warps[slice][slot].active = 0;
        warps[slice][slot].busy = 0;
        warps[slice][slot].redirect_pending = 0;
        for (int dependency = 0; dependency < 8; dependency++) warps[slice][slot].released_cycle[dependency] = -1000;
      end
    end
  endfunction

  bit garbage_in_reset = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n || scramble) begin
      // Engines are reset by the same pin
      reset_engines();
      if (garbage_in_reset && core_low_cycles >= 4) begin
        next_issue_ready <= SLICES'(random_source.next());
        next_redirect_valid <= SLICES'(random_source.next());
        next_redirect_warp <= {random_source.next(), random_source.next()};
        next_redirect_pc <= {11{random_source.next()}};
        next_release_valid <= SLICES'(random_source.next());
        next_release_warp <= {random_source.next(), random_source.next()};
        next_release_dep <= {random_source.next(), random_source.next()};
        next_release_end <= SLICES'(random_source.next());
      end else begin
        next_issue_ready <= '0;
        next_redirect_valid <= '0;
        next_release_valid <= '0;
        next_release_end <= '0;
      end
      held_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int slot;
        int chosen;
        int released_slot;
        logic [175:0] fields;

        // Hold a waiting quadword still
        fields = issue_fields(slice);
        if (held_valid[slice] && core_high_cycles > 3) begin
          if (!issue_valid[slice]) fail($sformatf("slice %0d: issue_valid fell while a quadword waited", slice));
          else if (fields !== held_fields[slice]) fail($sformatf("slice %0d: issue outputs changed while a quadword waited", slice));
        end
        held_valid[slice] <= issue_valid[slice] && !issue_ready[slice];
        held_fields[slice] <= fields;

        // Take the offered quadword
        if (issue_valid[slice] && issue_ready[slice]) take_quad(slice);
        if (measure_rate) resident_cycles[slice] += resident_in(slice);
        if (measure_rate && issue_ready[slice]) ready_cycles[slice]++;
        if (issue_valid[slice] && !issue_ready[slice]) stall_count[slice]++;

        // Release slots and ended warps
        released_slot = -1;
        chosen = next_release(slice, redirect_queue[slice].size() != 0 ? redirect_queue[slice][0].slot : -1);
        if (chosen >= 0) begin
          release_t entry;
          Warp warp;
          entry = release_queue[slice][chosen];
          release_queue[slice].delete(chosen);
          warp = warps[slice][entry.slot];
          released_slot = entry.slot;
          next_release_valid[slice] <= 1;
          next_release_warp[3*slice +: 3] <= 3'(entry.slot);
          next_release_dep[8*slice +: 8] <= entry.mask;
          next_release_end[slice] <= entry.finish;
          warp.busy &= ~entry.mask;
          for (int dependency = 0; dependency < 8; dependency++) begin
            if (entry.mask[dependency]) warp.released_cycle[dependency] = cycle + 1;
          end
          if (entry.finish) warp.active = 0;
        end else begin
          next_release_valid[slice] <= 0;
          next_release_end[slice] <= 0;
          next_release_dep[8*slice +: 8] <= 8'(random_source.next());
        end

        // Redirect a warp, directed or at random
        next_redirect_valid[slice] <= 0;
        slot = -1;
        if (redirect_due(slice)) begin
          redirect_t request;
          request = redirect_queue[slice].pop_front();
          slot = request.slot;
          send_redirect(slice, request.slot, request.pc);
        end else if (redirect_queue[slice].size() == 0 && redirect_permille != 0 && redirect_targets.size() != 0 && random_source.below(1000) < redirect_permille) begin
          slot = redirect_candidate(slice);
          if (slot >= 0) send_redirect(slice, slot, redirect_targets[random_source.below(redirect_targets.size())]);
        end
        if (slot >= 0 && slot == released_slot) redirects_with_release++;

        // Offer the next cycle's ready
        case (ready_mode[slice])
          READY_RANDOM: next_issue_ready[slice] <= random_source.chance(ready_percent);
          READY_TOGGLE: next_issue_ready[slice] <= !issue_ready[slice];
          READY_HOLD: next_issue_ready[slice] <= 0;
          default: next_issue_ready[slice] <= 1;
        endcase

        // Watch for warps that stop
        for (int other = 0; other < SLOTS; other++) begin
          Warp warp;
          warp = warps[slice][other];
          if (warp.active && cycle - warp.progress_cycle > stuck_cycles && slice != release_hold_slice) begin
            fail($sformatf("slice %0d warp %0d: no quadword for %0d cycles, expected %s", slice, other, stuck_cycles,
                           warp.redirect_pending ? warp.old_path.where() : warp.path.where()));
            warp.progress_cycle = cycle;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Launcher

  quad_address_t launch_queue[$];
  bit launch_paused = 0;
  bit launch_through_reset = 0;
  bit exact_dispatch = 0;
  int launches_to[SLICES];
  int last_launch_slot = 0;
  int last_launch_cycle = 0;
  bit offer_before = 0;
  bit offer_taken = 0;
  bit offer_legal = 0;
  logic [2:0] offer_slice = '0;
  logic [2:0] offer_slot = '0;

  initial for (int slice = 0; slice < SLICES; slice++) launches_to[slice] = 0;

  // Predict the enabled slice with the fewest resident warps, then its lowest free slot
  function automatic void predict_launch(output int slice_out, output int slot_out);
    int fewest;
    slice_out = -1;
    slot_out = -1;
    fewest = SLOTS + 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (control_stable[slice] && resident_in(slice) < fewest) begin
        fewest = resident_in(slice);
        slice_out = slice;
      end
    end
    if (slice_out < 0) return;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!warps[slice_out][slot].active) slot_out = slot;
    end
  endfunction

  always @(posedge clk_core) begin
    logic [8:0] allowed;
    if (!rst_core_n || scramble) begin
      next_launch_valid <= launch_through_reset && launch_queue.size() != 0;
      next_launch_pc <= launch_queue.size() != 0 ? launch_queue[0] : 44'b0;
    end else begin
      // An offer made while its slice was enabled stands until it is taken
      if (launch_ready && !core_in_reset()) begin
        int slice;
        int slot;
        slice = int'(launch_slice);
        slot = int'(launch_slot);
        allowed = control_allowed();
        if (!offer_before || launch_slice != offer_slice || launch_slot != offer_slot || offer_taken) begin
          offer_legal = allowed[slice];
          if (!offer_legal) fail($sformatf("slice %0d offered while disabled (enables %b)", slice, allowed[7:0]));
        end
        if (warps[slice][slot].active) fail($sformatf("slice %0d slot %0d offered while its warp is resident", slice, slot));
      end
      offer_before <= launch_ready && !core_in_reset();
      offer_slice <= launch_slice;
      offer_slot <= launch_slot;
      offer_taken <= launch_valid && launch_ready;
      if (launch_valid && launch_ready) begin
        int slice;
        int slot;
        quad_address_t pc;
        slice = int'(launch_slice);
        slot = int'(launch_slot);
        pc = launch_queue.pop_front();
        if (pc !== launch_pc) fail("launch_pc changed under the bench");
        if (exact_dispatch) begin
          int expected_slice;
          int expected_slot;
          predict_launch(expected_slice, expected_slot);
          if (slice != expected_slice || slot != expected_slot) begin
            fail($sformatf("launch went to slice %0d slot %0d, expected slice %0d slot %0d (enables %b)", slice, slot, expected_slice,
                           expected_slot, control_stable[7:0]));
          end
        end
        if (!offer_legal) fail($sformatf("launch to slice %0d, which was disabled when offered", slice));
        if (warps[slice][slot].active) begin
          fail($sformatf("launch into slice %0d slot %0d, which holds a warp", slice, slot));
        end else begin
          warps[slice][slot].launch(pc, cycle);
          if (warps[slice][slot].path.reaches_reserved()) reserved_possible[slice] = 1;
        end
        launches_to[slice]++;
        last_launch_slot = slot;
        last_launch_cycle = cycle;
      end
      next_launch_valid <= launch_queue.size() != 0 && !launch_paused;
      next_launch_pc <= launch_queue.size() != 0 ? launch_queue[0] : 44'b0;
    end
  end

  // ------------------------------------------------------------------
  // Memory side

  typedef struct {
    logic [5:0] tag;
    line_address_t line;
    bit prefetch;
    int due;
  } request_t;

  request_t outstanding[$];
  int slow_line_cycles[line_address_t];
  int request_ready_percent = 80;
  int request_open_every = 0;
  int latency_min = 8;
  int latency_max = 40;
  int credits = 0;
  int lines_unreturned = 0;
  int credits_granted = 0;
  int first_credit_cycle = -1;
  int credit_delay_seen = -1;
  int beat = -1;
  request_t sending;
  int requests_from[SLICES];
  int demand_from[SLICES];
  int prefetches_from[SLICES];
  int fills_to[SLICES];
  int window_requests[SLICES];
  int window_prefetches[SLICES];
  int entry_requests[SLICES][8];
  bit count_window = 0;
  line_address_t last_demand_line[SLICES];
  int last_demand_cycle[SLICES];
  logic held_request_valid = 0;
  logic [47:0] held_request = '0;
  int credit_return_due[$];

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      requests_from[slice] = 0;
      demand_from[slice] = 0;
      prefetches_from[slice] = 0;
      fills_to[slice] = 0;
      window_requests[slice] = 0;
      for (int entry = 0; entry < 8; entry++) entry_requests[slice][entry] = 0;
      last_demand_line[slice] = '0;
      last_demand_cycle[slice] = -1;
    end
  end

  function automatic void reset_memory();
    outstanding.delete();
    credit_return_due.delete();
    credits = 0;
    lines_unreturned = 0;
    credits_granted = 0;
    beat = -1;
  endfunction

  function automatic void count_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      taken_count[slice] = 0;
      stall_count[slice] = 0;
      requests_from[slice] = 0;
      prefetches_from[slice] = 0;
      fills_to[slice] = 0;
      reserved_reached[slice] = 0;
      reserved_possible[slice] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) count_reset();
  end

  // Lines each slice may have looked up while prefetch was enabled
  // Only a demand miss met with bit 8 set queues a probe, so a prefetch request sent while the bit is clear must
  // name the line after one of these. The demand request's own cycle says nothing, because a request can wait
  // well after its lookup. The loader can reach a warp's clause at the issue port, the clauses of the quadwords
  // already picked behind it, and one successor more.
  localparam int PICKED_AHEAD_QUADS = STALE_LIMIT + 2;
  bit probe_origin[SLICES][line_address_t];
  bit walked_from[SLICES][quad_address_t];
  quad_address_t reach_header[SLICES][SLOTS];
  bit reach_known[SLICES][SLOTS];

  function automatic void add_clause_lines(int slice, Cursor clause);
    line_address_t line;
    line_address_t last;
    quad_address_t last_quad;
    last_quad = clause.header_address + quad_address_t'(clause.count);
    line = clause.header_address[43:3];
    last = last_quad[43:3];
    for (int step = 0; step < 3; step++) begin
      probe_origin[slice][line] = 1;
      if (line == last) break;
      line++;
    end
  endfunction

  // Walk a warp's path one clause at a time, past the picked quadwords and two clauses more
  function automatic void add_reach(int slice, Cursor path);
    Cursor walker;
    int ahead;
    int spare;
    walker = path.copy();
    ahead = 0;
    spare = 3;
    for (int step = 0; step < 64 && !walker.done && spare > 0; step++) begin
      add_clause_lines(slice, walker);
      if (step > 0) ahead += walker.quads();
      if (ahead >= PICKED_AHEAD_QUADS) spare--;
      walker.index = walker.quads() - 1;
      walker.advance();
    end
  endfunction

  // Walk again whenever a warp reaches a clause not walked from before
  // Code is never rewritten, so a walk from one header always reaches the same lines.
  always @(posedge clk_core) begin
    logic [8:0] allowed;
    allowed = control_allowed();
    if (!rst_core_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        probe_origin[slice].delete();
        walked_from[slice].delete();
        for (int slot = 0; slot < SLOTS; slot++) reach_known[slice][slot] = 0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          Warp warp;
          warp = warps[slice][slot];
          if (!allowed[8] || !warp.active || warp.path.done) begin
            reach_known[slice][slot] = 0;
          end else if (!reach_known[slice][slot] || reach_header[slice][slot] != warp.path.header_address) begin
            if (!walked_from[slice].exists(warp.path.header_address)) add_reach(slice, warp.path);
            walked_from[slice][warp.path.header_address] = 1;
            reach_known[slice][slot] = 1;
            reach_header[slice][slot] = warp.path.header_address;
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    bit up;
    logic [8:0] allowed;
    int eligible[$];
    allowed = control_allowed();
    up = rst_core_n && core_high_cycles >= memory_late && !scramble;
    if (!up) begin
      reset_memory();
      memory_up <= 0;
      next_fill_req_ready <= 0;
      held_request_valid <= 0;
      if (garbage_in_reset && !rst_core_n && core_low_cycles >= 4) begin
        next_fill_rsp_valid <= random_source.chance(50);
        next_fill_rsp_tag <= 6'(random_source.next());
        next_fill_rsp_data <= {8{random_source.next()}};
      end else begin
        next_fill_rsp_valid <= 0;
      end
      if (fill_rsp_credit && rst_core_n && !core_in_reset()) fail("credit pulse while the memory side is still in reset");
    end else begin
      memory_up <= 1;

      // Credits
      if (fill_rsp_credit) begin
        if (credits_granted < CREDITS) begin
          if (credits_granted == 0) begin
            int delay;
            int expected;
            delay = core_high_cycles;
            if (credit_delay_seen < 0) $display("cycle %0d: first credit %0d cycles after rst_core_n rose", cycle, delay);
            // test_mode bypasses the two synchronizer stages
            expected = test_mode ? CREDIT_START_CYCLES - 2 : CREDIT_START_CYCLES;
            if (delay != expected) fail($sformatf("first credit %0d cycles after rst_core_n rose, expected %0d", delay, expected));
            credit_delay_seen = delay;
            first_credit_cycle = cycle;
          end else if (cycle != first_credit_cycle + credits_granted) begin
            fail("initial credits are not on consecutive cycles");
          end
          credits_granted++;
          credits++;
        end else if (lines_unreturned == 0) begin
          fail("credit pulse with no line outstanding");
        end else begin
          lines_unreturned--;
          void'(credit_return_due.pop_front());
          credits++;
        end
      end
      if (credit_return_due.size() != 0 && cycle > credit_return_due[0]) begin
        fail("a line's credit did not come back");
        void'(credit_return_due.pop_front());
      end
      if (credits + lines_unreturned > CREDITS) fail("the IFU granted more than four credits");

      // Requests
      if (held_request_valid) begin
        if (!fill_req_valid || {fill_req_addr, fill_req_tag, fill_req_prefetch} !== held_request) fail("fill request changed while it waited");
      end
      if (fill_req_valid && fill_req_ready) begin
        request_t request;
        int slice;
        slice = int'(fill_req_tag[5:3]);
        request.tag = fill_req_tag;
        request.line = fill_req_addr;
        request.prefetch = fill_req_prefetch;
        request.due = cycle + random_source.range(latency_min, latency_max);
        if (slow_line_cycles.exists(fill_req_addr)) request.due += slow_line_cycles[fill_req_addr];
        foreach (outstanding[index]) begin
          if (outstanding[index].tag == fill_req_tag) fail($sformatf("fill tag %h reused while outstanding", fill_req_tag));
          if (outstanding[index].line == fill_req_addr && outstanding[index].tag[5:3] == fill_req_tag[5:3]) begin
            fail($sformatf("slice %0d requested line %h twice", slice, fill_req_addr));
          end
        end
        if (sending.tag == fill_req_tag && beat >= 0) fail($sformatf("fill tag %h reused while its line returns", fill_req_tag));
        if (!fill_req_prefetch && !line_has_code(fill_req_addr)) fail($sformatf("slice %0d demanded line %h, which holds no code", slice, fill_req_addr));
        if (fill_req_prefetch && !line_has_code(fill_req_addr - 41'd1)) begin
          fail($sformatf("slice %0d prefetched line %h, which follows no code", slice, fill_req_addr));
        end
        if (fill_req_prefetch && !allowed[8] && !probe_origin[slice].exists(fill_req_addr - 41'd1)) begin
          fail($sformatf("slice %0d prefetched line %h with prefetch disabled, but no warp of the slice could look up line %h while it was enabled",
                         slice, fill_req_addr, fill_req_addr - 41'd1));
        end
        outstanding.push_back(request);
        requests_from[slice]++;
        entry_requests[slice][fill_req_tag[2:0]]++;
        if (fill_req_prefetch) prefetches_from[slice]++;
        else begin
          demand_from[slice]++;
          last_demand_line[slice] = fill_req_addr;
          last_demand_cycle[slice] = cycle;
        end
        if (count_window && fill_req_prefetch) window_prefetches[slice]++;
        if (count_window && !fill_req_prefetch) window_requests[slice]++;
      end
      held_request_valid <= fill_req_valid && !fill_req_ready;
      held_request <= {fill_req_addr, fill_req_tag, fill_req_prefetch};

      // Open the request port for two cycles in every request_open_every, or at random
      if (request_open_every != 0) next_fill_req_ready <= (cycle + 1) % request_open_every < 2;
      else next_fill_req_ready <= random_source.chance(request_ready_percent);

      // Return beats, one line at a time and out of order between lines
      if (beat < 0 && credits > 0) begin
        eligible.delete();
        foreach (outstanding[index]) if (outstanding[index].due <= cycle) eligible.push_back(index);
        if (eligible.size() != 0) begin
          int pick;
          pick = eligible[random_source.below(eligible.size())];
          sending = outstanding[pick];
          outstanding.delete(pick);
          credits--;
          lines_unreturned++;
          beat = 0;
        end
      end
      if (beat >= 0) begin
        next_fill_rsp_valid <= 1;
        next_fill_rsp_tag <= sending.tag;
        next_fill_rsp_data <= line_beat(sending.line, beat);
        beat++;
        if (beat == 4) begin
          beat = -1;
          fetched_line[sending.line] = 1;
          fills_to[sending.tag[5:3]]++;
          credit_return_due.push_back(cycle + 40);
        end
      end else begin
        next_fill_rsp_valid <= 0;
        next_fill_rsp_tag <= 6'(random_source.next());
        next_fill_rsp_data <= {8{random_source.next()}};
      end
    end
  end

  // ------------------------------------------------------------------
  // Register requester

  int ack_waits_longest = 0;
  logic ack_before = 0;
  logic req_before = 0;

  always @(posedge clk_reg) begin
    if (reg_in_reset() && csr_ack) fail("csr_ack during register reset");
    if (csr_ack && !ack_before && !req_before && rst_reg_n) fail("csr_ack rose with no request");
    ack_before <= csr_ack;
    req_before <= csr_req;
  end

  // Make one four-phase access on the falling edge, and leave completed low where a register reset cuts it short
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit completed);
    int waited;
    int bound;
    int change;
    bit control;
    completed = 0;
    rdata = 'x;
    @(negedge clk_reg);
    if (!rst_reg_n) return;
    control = write && address == REG_CONTROL;
    if (control) change = control_changed(wdata[8:0], NEVER);
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    waited = 0;

    // Count the bound from the end of the register side's own reset
    bound = ACK_BOUND_CYCLES + ((reg_high_cycles < STATUS_RESET_REG_CYCLES) ? STATUS_RESET_REG_CYCLES - reg_high_cycles : 0);
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        csr_req = 0;
        if (control) control_bound_from_now(change);
        return;
      end
      waited++;
      if (csr_ack) break;
      if (waited == bound) fail($sformatf("no csr_ack %0d clk_reg cycles after csr_req (address %h)", waited, address));
      if (waited == bound + 50) begin
        csr_req = 0;
        if (control) control_bound_from_now(change);
        return;
      end
    end
    if (waited > ack_waits_longest) ack_waits_longest = waited;
    rdata = csr_rdata;
    if (control) begin
      control_register = wdata & 32'h1FF;
      control_bound_from_now(change);
    end
    csr_req = 0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) return;
      if (!csr_ack) break;
      waited++;
      if (waited == ACK_BOUND_CYCLES) fail("csr_ack did not fall after csr_req fell");
    end
    completed = 1;
  endtask

  task automatic csr_write_register(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit completed;
    csr_access(1, address, wdata, unused, completed);
    if (!completed) fail($sformatf("write of %h to register %h did not complete", wdata, address));
  endtask

  task automatic csr_read_register(input logic [7:0] address, output logic [31:0] rdata);
    bit completed;
    csr_access(0, address, 32'b0, rdata, completed);
    if (!completed) fail($sformatf("read of register %h did not complete", address));
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read_register(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Wait until a command register reads bit 0 low again
  task automatic csr_wait_done(input logic [7:0] address, input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      csr_read_register(address, value);
      if (value[0] === 1'b0) return;
    end
    fail($sformatf("%s did not complete", what));
  endtask

  task automatic take_snapshot();
    csr_write_register(REG_SNAPSHOT, 32'h1);
    csr_wait_done(REG_SNAPSHOT, "snapshot");
  endtask

  task automatic invalidate_all();
    csr_write_register(REG_INVALIDATE, 32'h1);
    csr_wait_done(REG_INVALIDATE, "invalidate");
  endtask

  task automatic write_control(input logic [8:0] value);
    csr_write_register(REG_CONTROL, {23'b0, value});
  endtask

  // Wait until every recent write of CONTROL is in effect
  task automatic settle_control();
    while (control_pending.size() != 0) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit is_quiet();
    return active_warps() == 0 && launch_queue.size() == 0 && pending_releases() == 0 && outstanding.size() == 0 && beat < 0 &&
           !fill_req_valid && lines_unreturned == 0 && issue_valid == 0;
  endfunction

  // Wait for every warp to end and the memory side to drain
  task automatic wait_quiet(input int limit, input string what);
    int calm;
    calm = 0;
    for (int count = 0; count < limit; count++) begin
      @(posedge clk_core);
      calm = is_quiet() ? calm + 1 : 0;
      if (calm == 40) return;
    end
    fail($sformatf("%s: still busy after %0d cycles (%0d warps resident, %0d launches waiting, %0d requests outstanding)", what, limit,
                   active_warps(), launch_queue.size(), outstanding.size()));
  endtask

  task automatic wait_launch_ready(input int limit, input string what);
    for (int count = 0; count < limit; count++) begin
      @(posedge clk_core);
      if (launch_ready) return;
    end
    fail($sformatf("%s: launch_ready stayed low for %0d cycles", what, limit));
  endtask

  task automatic wait_launched(input int limit, input string what);
    for (int count = 0; count < limit; count++) begin
      @(posedge clk_core);
      if (launch_queue.size() == 0) return;
    end
    fail($sformatf("%s: %0d launches still waiting after %0d cycles", what, launch_queue.size(), limit));
  endtask

  // Launch a burst from a quiet block and check each choice
  task automatic launch_burst(input quad_address_t programs[$], input string what);
    settle_control();
    exact_dispatch = 1;
    foreach (programs[index]) launch_queue.push_back(programs[index]);
    wait_launched(400, what);
    @(posedge clk_core);
    exact_dispatch = 0;
  endtask

  // Compare the counters of a fresh snapshot with what the ports saw
  task automatic check_counters(input string what);
    logic [31:0] value;
    take_snapshot();
    for (int slice = 0; slice < SLICES; slice++) begin
      csr_expect(REG_ISSUED + 8'(4 * slice), '1, taken_count[slice], $sformatf("%s ISSUED[%0d]", what, slice));
      csr_expect(REG_MISSES + 8'(4 * slice), '1, requests_from[slice], $sformatf("%s MISSES[%0d]", what, slice));
      csr_expect(REG_FILLS + 8'(4 * slice), '1, fills_to[slice], $sformatf("%s FILLS[%0d]", what, slice));
      csr_expect(REG_STALLS + 8'(4 * slice), '1, stall_count[slice], $sformatf("%s STALLS[%0d]", what, slice));
    end
    csr_read_register(REG_STATUS, value);
    if (value[7:0] !== 8'b0) fail($sformatf("%s: STATUS shows slices %b busy while quiet", what, value[7:0]));
    if (value[9] !== 1'b0) fail($sformatf("%s: STATUS says the snapshot predates the last core reset", what));
    csr_read_register(REG_ERROR, value);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (reserved_reached[slice] && value[slice] !== 1'b1) fail($sformatf("%s: ERROR misses slice %0d's reserved clause kind", what, slice));
      if (!reserved_possible[slice] && value[slice] !== 1'b0) fail($sformatf("%s: ERROR flags slice %0d, which met no reserved kind", what, slice));
    end
    $display("cycle %0d: %s counters agree (%0d quadwords, %0d requests of which %0d prefetches)", cycle, what, sum(taken_count),
             sum(requests_from), sum(prefetches_from));
  endtask

  function automatic int sum(int values[SLICES]);
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) total += values[slice];
    return total;
  endfunction

  // Reset pulses at their minimum lengths, placed off the clock edges
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(0.3);
    rst_core_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #(0.9);
    rst_reg_n = 0;
    repeat (cycles) @(posedge clk_reg);
    #(0.9);
    rst_reg_n = 1;
  endtask

  task automatic pulse_both_resets();
    #(0.2);
    rst_core_n = 0;
    rst_reg_n = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(0.3);
        rst_core_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(0.9);
        rst_reg_n = 1;
      end
    join
  endtask

  // Wait for the control set that follows a reset
  task automatic recover(input string what);
    wait_launch_ready(400, what);
  endtask

  `include "brail_ifu_tb_tests.svh"

  // ------------------------------------------------------------------
  // Run

  initial begin
    int watchdog_cycles;
    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    issue_ready = '0;
    redirect_valid = '0;
    redirect_warp = '0;
    redirect_pc = '0;
    release_valid = '0;
    release_warp = '0;
    release_dep = '0;
    release_end = '0;
    fill_req_ready = 0;
    fill_rsp_valid = 0;
    fill_rsp_tag = '0;
    fill_rsp_data = '0;
    launch_valid = 0;
    launch_pc = '0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    sending = '{default: 0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_source = new(64'(seed));
    place_code({4'h3, 40'(random_source.next()) << 12});
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);

    // Start from whatever state the flops hold, with both resets at their minimum length
    pulse_both_resets();
    recover("first reset");
    $display("cycle %0d: out of reset", cycle);

    case (test_name)
      "full_load": run_full_load();
      "idle": run_idle();
      "partial_load": run_partial_load();
      "successor": begin
        run_successor();
        run_warp_state();
        run_read_stage();
        run_queue_cases();
        run_second_draw_control();
      end
      "gated": run_gated();
      "empty": run_empty();
      "dependency": run_dependency();
      "redirect": begin
        run_redirect();
        run_hazards();
      end
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "traffic": run_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    int limit;
    // Give the registers run room to carry a counter into its upper half, and reset_core room for its reset sweeps
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = $test$plusargs("test=registers") ? 640000 : $test$plusargs("test=reset_core") ? 200000 : 120000;
    end
    #(limit * 1.111);
    fail($sformatf("watchdog: run did not end within %0d cycles", limit));
    finish_run();
  end

endmodule
