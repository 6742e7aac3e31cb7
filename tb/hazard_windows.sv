// Hazard window monitor

`timescale 1ns/1ps

module hazard_windows;

  localparam int SLICES = 8;
  localparam int WINDOWS = 6;
  localparam logic [1:0] KIND_PREFETCH = 2'd2;

  // Windows
  localparam int SECOND_REDIRECT = 0;
  localparam int MERGE_LAST_BEAT = 1;
  localparam int MERGE_AFTER_LAST_BEAT = 2;
  localparam int SELECT_LAST_BEAT = 3;
  localparam int COMPARE_LAST_BEAT = 4;
  localparam int PARK_FULL_QUEUE = 5;

  string labels[WINDOWS] = '{"MF-2", "MF-3 last beat", "MF-3 after", "MF-4 selection skipped", "MF-4 tag compare held", "MF-5"};
  string conditions[WINDOWS] = '{
    "redirect of a redirected warp with its live load in the data-read stage",
    "miss merging with an entry in the entry's last-beat cycle",
    "miss merging with an entry in the cycle after its last beat",
    "last beat skipping a selection of its line",
    "last beat with a tag compare of its line held",
    "miss of a redirected warp parking on a full miss queue"
  };

  int counts[SLICES][WINDOWS];
  int whole_run[SLICES][WINDOWS];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    `define LOADER brail_ifu_tb.dut.g_slice[slice].u_slice.u_prefetch.u_loader

    logic read_live;
    logic merge;
    logic select_skipped;
    logic tag_held;
    logic [WINDOWS-1:0] seen;

    // Stage conditions of the loader
    assign read_live = `LOADER.read_busy && !`LOADER.read_dead
                    && `LOADER.read_gen == `LOADER.warp_gen[2*`LOADER.read_warp +: 2];
    assign merge = `LOADER.hit_valid && `LOADER.hit_live && `LOADER.hit_kind != KIND_PREFETCH
                && !`LOADER.hit_killed && !`LOADER.hit_hit && `LOADER.hit_match != '0;
    assign select_skipped = `LOADER.beat_last && `LOADER.select_valid && `LOADER.tag_ready
                         && `LOADER.select_address[43:3] == `LOADER.beat_line;
    assign tag_held = `LOADER.beat_last && `LOADER.tag_valid && !`LOADER.tag_ready
                   && `LOADER.tag_address[43:3] == `LOADER.beat_line;

    // Match each window
    // start_by_redirect still holds the kind of the warp's previous start in
    // the cycle of a new one, so it marks a load of the first target.
    always_comb begin
      seen[SECOND_REDIRECT] = `LOADER.start_valid && `LOADER.start_redirect
                           && `LOADER.start_by_redirect[`LOADER.start_warp]
                           && read_live && `LOADER.read_warp == `LOADER.start_warp;
      seen[MERGE_LAST_BEAT] = merge && `LOADER.beat_last && `LOADER.beat_entry == `LOADER.hit_entry;
      seen[MERGE_AFTER_LAST_BEAT] = merge && `LOADER.ended_valid && `LOADER.ended_entry == `LOADER.hit_entry;
      seen[SELECT_LAST_BEAT] = select_skipped;
      seen[COMPARE_LAST_BEAT] = tag_held;
      seen[PARK_FULL_QUEUE] = `LOADER.hit_park_any && `LOADER.start_by_redirect[`LOADER.hit_warp];
    end

    // Count the cases only while the prefetch is off, as the hazard cases run
    // it. The redirect traffic earlier in the run meets the same windows with
    // the prefetch on, and must not stand in for the cases.
    always @(posedge `LOADER.clk) begin
      if (`LOADER.rst_n === 1'b1) begin
        for (int window = 0; window < WINDOWS; window++) begin
          if (seen[window] === 1'b1) begin
            whole_run[slice][window]++;
            if (`LOADER.prefetch_enable === 1'b0) counts[slice][window]++;
          end
        end
      end
    end

    `undef LOADER
  end

  // Print the table and the verdict
  final begin
    string empty;
    string slices;
    int cases;
    int run;
    empty = "";
    $display("Hazard windows, cases counted with the prefetch off");
    $display("  %-22s %6s %6s  %-8s %s", "window", "cases", "run", "slices", "condition");
    for (int window = 0; window < WINDOWS; window++) begin
      cases = 0;
      run = 0;
      slices = "";
      for (int slice = 0; slice < SLICES; slice++) begin
        cases += counts[slice][window];
        run += whole_run[slice][window];
        if (counts[slice][window] != 0) slices = {slices, slices == "" ? "" : ",", $sformatf("%0d", slice)};
      end
      if (slices == "") slices = "-";
      $display("  %-22s %6d %6d  %-8s %s", labels[window], cases, run, slices, conditions[window]);
      if (cases == 0) empty = {empty, empty == "" ? "" : ", ", labels[window]};
    end
    if (empty == "") $display("HAZARD WINDOWS PASS");
    else $display("HAZARD WINDOWS FAIL (empty: %s)", empty);
  end

endmodule
