// L0 miss queue

module slice_miss_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup compare
  input  logic [40:0] lookup_line,
  output logic [7:0]  lookup_match,

  // Allocation
  input  logic        alloc_valid,
  input  logic [40:0] alloc_line,
  input  logic        alloc_prefetch,
  output logic [2:0]  alloc_entry,
  output logic        free_any,
  output logic        free_two,
  output logic        pending,

  // Fill beats
  input  logic [2:0]  beat_entry,
  input  logic        beat_last,
  output logic [40:0] beat_line,
  output logic        beat_poisoned,
  output logic        beat_parity,
  input  logic        invalidate_now,

  // Miss request port
  input  logic        hold_requests,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [40:0] miss_addr,
  output logic [2:0]  miss_entry,
  output logic        miss_prefetch,
  output logic        count_miss
);

  logic [7:0]  entry_valid;
  logic [7:0]  entry_sent;
  logic [7:0]  entry_prefetch;
  logic [7:0]  entry_poisoned;
  logic [7:0]  entry_parity;
  logic [40:0] entry_line [8];

  logic [7:0]  free_mask;
  logic [7:0]  unsent;
  logic [2:0]  send_entry;
  logic        send_take;

  // Compare the lookup line with every entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_match
    assign lookup_match[entry] = entry_valid[entry] && entry_line[entry] == lookup_line;
  end

  // Find the lowest free entry
  assign free_mask = ~entry_valid;
  assign free_any = |free_mask;
  assign free_two = |(free_mask & (free_mask - 8'd1));
  assign pending = |entry_valid;

  always_comb begin
    alloc_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (free_mask[entry]) begin
        alloc_entry = entry[2:0];
      end
    end
  end

  // Find the lowest entry still to be requested
  assign unsent = entry_valid & ~entry_sent;

  always_comb begin
    send_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (unsent[entry]) begin
        send_entry = entry[2:0];
      end
    end
  end

  // Load the request register when it is empty or taken
  // miss_ready drives only register enables, as issue_ready does, so it has
  // no pin register of its own.
  assign send_take = !miss_valid || miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_miss <= miss_valid && miss_ready;
      if (send_take) begin
        miss_valid <= |unsent && !hold_requests;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      miss_addr <= entry_line[send_entry];
      miss_entry <= send_entry;
      miss_prefetch <= entry_prefetch[send_entry];
    end
  end

  // Track entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_poisoned <= '0;
    end else begin
      if (invalidate_now) begin
        entry_poisoned <= entry_poisoned | entry_valid;
      end
      if (send_take && |unsent && !hold_requests) begin
        entry_sent[send_entry] <= 1'b1;
      end
      if (beat_last) begin
        entry_valid[beat_entry] <= 1'b0;
      end
      if (alloc_valid) begin
        entry_valid[alloc_entry] <= 1'b1;
        entry_sent[alloc_entry] <= 1'b0;
        entry_poisoned[alloc_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_line[alloc_entry] <= alloc_line;
      entry_prefetch[alloc_entry] <= alloc_prefetch;
      entry_parity[alloc_entry] <= ^alloc_line[40:5];
    end
  end

  // Look up the entry of the current fill beat
  // The tag parity is kept per entry to keep the parity tree off the path
  // from the beat's entry number to the tag RAM.
  assign beat_line = entry_line[beat_entry];
  assign beat_poisoned = entry_poisoned[beat_entry];
  assign beat_parity = entry_parity[beat_entry];

endmodule
