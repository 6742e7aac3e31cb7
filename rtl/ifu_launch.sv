// Warp dispatcher

module ifu_launch #(
  parameter int WARPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        launch_valid,
  output logic        launch_ready,
  input  logic [43:0] launch_pc,
  output logic [2:0]  launch_slice,
  output logic [2:0]  launch_slot,

  input  logic [7:0]  slice_enable,
  input  logic        control_arrived,
  input  logic [63:0] warp_free,

  output logic [7:0]  slice_launch_valid,
  output logic [2:0]  slice_launch_warp,
  output logic [43:0] slice_launch_pc
);

  localparam logic [7:0] ALL_FREE = 8'((1 << WARPS) - 1);

  // Take a launch at the pin.
  // launch_valid only qualifies the registered offer, so the path from the
  // pin is one gate into the masks, the slice registers and launch_ready.
  logic       ready_q;
  logic [2:0] slice_q;
  logic [2:0] slot_q;
  logic       take;

  assign take = launch_valid && ready_q;

  // Register warp_free, clocked only while a pulse is in flight
  logic [63:0] free_in;
  logic        free_clk;

  ifu_clock_gate u_free_gate (
    .clk         (clk),
    .enable      ((|warp_free) || (|free_in) || !rst_n),
    .test_enable (scan_en),
    .gclk        (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      free_in <= 64'd0;
    end else begin
      free_in <= warp_free;
    end
  end

  // Update the free-warp masks
  logic [7:0] free_mask [8];
  logic       mask_clk;
  logic       mask_write;
  logic       mask_changed;

  assign mask_write = take || (|free_in);

  ifu_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : g_mask
    logic [7:0] taken;

    assign taken = (take && slice_q == 3'(slice)) ? 8'(1 << slot_q) : 8'd0;

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        free_mask[slice] <= ALL_FREE;
      end else begin
        free_mask[slice] <= (free_mask[slice] | (free_in[8*slice +: 8] & ALL_FREE)) & ~taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_changed <= 1'b0;
    end else begin
      mask_changed <= mask_write;
    end
  end

  // Summarize each slice: resident count as one-hot, lowest free slot
  logic [7:0] has_free;
  logic [7:0] resident_level [8];
  logic [2:0] lowest_free [8];
  logic       summary_clk;

  ifu_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (mask_changed || !rst_n),
    .test_enable (scan_en),
    .gclk        (summary_clk)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : g_summary
    logic [3:0] resident_count;
    logic [2:0] first_free;

    assign resident_count = 4'(WARPS) - 4'($countones(free_mask[slice]));

    always_comb begin
      first_free = 3'd0;
      for (int slot = WARPS - 1; slot >= 0; slot--) begin
        if (free_mask[slice][slot]) begin
          first_free = 3'(slot);
        end
      end
    end

    always_ff @(posedge summary_clk) begin
      has_free[slice] <= |free_mask[slice];
      resident_level[slice] <= 8'(1 << resident_count);
      lowest_free[slice] <= first_free;
    end
  end

  // Choose the enabled slice with the fewest residents, lowest index on a tie
  logic [7:0] eligible;
  logic [7:0] level_used;
  logic [7:0] fewest;
  logic [7:0] candidate;
  logic [2:0] chosen_slice;

  assign eligible = slice_enable & has_free;

  always_comb begin
    level_used = 8'd0;
    for (int slice = 0; slice < 8; slice++) begin
      if (eligible[slice]) begin
        level_used = level_used | resident_level[slice];
      end
    end
  end

  assign fewest = level_used & (~level_used + 8'd1);

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      candidate[slice] = eligible[slice] && (|(resident_level[slice] & fewest));
    end
  end

  always_comb begin
    chosen_slice = 3'd0;
    for (int slice = 7; slice >= 0; slice--) begin
      if (candidate[slice]) begin
        chosen_slice = 3'(slice);
      end
    end
  end

  // Hold the offer until it is taken. launch_ready stays low for two cycles
  // after a launch, because the summary trails the masks by one cycle.
  logic settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slice_q <= 3'd0;
      slot_q <= 3'd0;
      settle <= 1'b0;
    end else begin
      ready_q <= (|eligible) && control_arrived && !take && !settle;
      slice_q <= chosen_slice;
      slot_q <= lowest_free[chosen_slice];
      settle <= take;
    end
  end

  assign launch_ready = ready_q;
  assign launch_slice = slice_q;
  assign launch_slot = slot_q;

  // Send the launch to its slice
  logic [7:0]  to_slice_valid;
  logic [2:0]  to_slice_warp;
  logic [43:0] to_slice_pc;
  logic        to_slice_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_slice_valid <= 8'd0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        to_slice_valid[slice] <= take && slice_q == 3'(slice);
      end
    end
  end

  ifu_clock_gate u_to_slice_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (to_slice_clk)
  );

  always_ff @(posedge to_slice_clk) begin
    to_slice_warp <= slot_q;
    to_slice_pc <= launch_pc;
  end

  assign slice_launch_valid = to_slice_valid;
  assign slice_launch_warp = to_slice_warp;
  assign slice_launch_pc = to_slice_pc;

endmodule
