// L0 instruction cache

module slice_l0 (
  input  logic         clk,
  input  logic         rst_n,

  // Fill beats from the slice pins
  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [255:0] fill_data,
  output logic         fill_done,

  // Invalidate handshake
  input  logic         invalidate_req,
  output logic         invalidate_ack,
  output logic         invalidate_now,

  // Fill beat towards the miss queue
  output logic         beat_valid,
  output logic [2:0]   beat_entry,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_way,
  input  logic [40:0]  beat_line,
  input  logic         beat_poisoned,
  input  logic         beat_parity,

  // Tag lookup
  input  logic         lookup_valid,
  input  logic         lookup_read,
  input  logic [4:0]   lookup_read_set,
  input  logic [4:0]   lookup_set,
  input  logic [35:0]  lookup_tag,
  output logic [1:0]   lookup_hit,
  input  logic         touch_valid,
  input  logic [4:0]   touch_set,
  input  logic         touch_way,

  // Data read of quadword pairs
  input  logic         read_valid,
  input  logic         read_way,
  input  logic [4:0]   read_set,
  input  logic [1:0]   read_pair,
  output logic [255:0] read_data,
  input  logic         active_valid,
  input  logic         active_way,
  input  logic [4:0]   active_set
);

  logic         fill_valid_q;
  logic [2:0]   fill_entry_q;
  logic [255:0] fill_data_q;
  logic [1:0]   beat_count;
  logic         fill_way_q;
  logic [40:0]  fill_line_q;
  logic         fill_parity_q;
  logic         chosen_way;
  logic [4:0]   beat_set;
  logic [35:0]  beat_tag;

  logic [31:0]  valid_way0;
  logic [31:0]  valid_way1;
  logic [31:0]  victim;

  logic         tag_write;
  logic [45:0]  tag_write_data;
  logic [45:0]  tag_read_data [2];
  logic [1:0]   tag_match;
  logic [1:0]   tag_parity_ok;

  logic         data_enable;
  logic [7:0]   data_address;

  // Register the fill pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
    fill_data_q <= fill_data;
  end

  // Count the beats of the current line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (fill_valid_q) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  assign beat_valid = fill_valid_q;
  assign beat_entry = fill_entry_q;
  assign beat_first = fill_valid_q && beat_count == 2'd0;
  assign beat_last = fill_valid_q && beat_count == 2'd3;
  // Hold the line of the fill from its first beat
  // Only the first beat looks up the miss queue entry, which keeps the wide
  // entry mux off the paths to the tag RAM.
  always_ff @(posedge clk) begin
    if (beat_first) begin
      fill_line_q <= beat_line;
      fill_parity_q <= beat_parity;
    end
  end

  assign beat_set = beat_first ? beat_line[4:0] : fill_line_q[4:0];
  assign beat_tag = fill_line_q[40:5];

  // Choose the fill way at the first beat
  // The way that the data-read stage is reading in this set is never taken,
  // so a load never sees a line change under it.
  always_comb begin
    if (active_valid && active_set == beat_set) begin
      chosen_way = !active_way;
    end else if (!valid_way0[beat_set]) begin
      chosen_way = 1'b0;
    end else if (!valid_way1[beat_set]) begin
      chosen_way = 1'b1;
    end else begin
      chosen_way = victim[beat_set];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_first) begin
      fill_way_q <= chosen_way;
    end
  end

  assign beat_way = beat_first ? chosen_way : fill_way_q;

  // Update valid bits
  // An invalidate clears every line, including the one whose last beat
  // arrives in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_now) begin
      valid_way0 <= '0;
      valid_way1 <= '0;
    end else begin
      if (lookup_valid && valid_way0[lookup_set] && !tag_parity_ok[0]) begin
        valid_way0[lookup_set] <= 1'b0;
      end
      if (lookup_valid && valid_way1[lookup_set] && !tag_parity_ok[1]) begin
        valid_way1[lookup_set] <= 1'b0;
      end
      if (beat_first && chosen_way) begin
        valid_way1[beat_set] <= 1'b0;
      end
      if (beat_first && !chosen_way) begin
        valid_way0[beat_set] <= 1'b0;
      end
      if (beat_last && !beat_poisoned && fill_way_q) begin
        valid_way1[beat_set] <= 1'b1;
      end
      if (beat_last && !beat_poisoned && !fill_way_q) begin
        valid_way0[beat_set] <= 1'b1;
      end
    end
  end

  // Point the victim away from the last way used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else begin
      if (touch_valid) begin
        victim[touch_set] <= !touch_way;
      end
      if (beat_last) begin
        victim[beat_set] <= !fill_way_q;
      end
    end
  end

  // Signal fill completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= beat_last;
    end
  end

  // Acknowledge invalidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_ack <= 1'b0;
    end else begin
      invalidate_ack <= invalidate_req;
    end
  end

  assign invalidate_now = invalidate_req && !invalidate_ack;

  // Tag RAMs, one per way
  // The last beat writes the tag, so the loader takes no tag read then.
  assign tag_write = beat_last;
  assign tag_write_data = {9'd0, fill_parity_q, beat_tag};

  for (genvar way = 0; way < 2; way++) begin : g_tag
    logic tag_enable;
    logic tag_write_way;

    assign tag_write_way = tag_write && fill_way_q == way[0];
    assign tag_enable = lookup_read || tag_write_way;

    ram_l0_tag u_ram (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write_way),
      .address    (tag_write_way ? beat_set : lookup_read_set),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );

    assign tag_match[way] = tag_read_data[way][35:0] == lookup_tag;
    assign tag_parity_ok[way] = ^tag_read_data[way][36:0] == 1'b0;
  end

  assign lookup_hit[0] = valid_way0[lookup_set] && tag_match[0] && tag_parity_ok[0];
  assign lookup_hit[1] = valid_way1[lookup_set] && tag_match[1] && tag_parity_ok[1];

  // Data RAMs, even and odd quadwords
  // Fill beats write with priority, and the loader waits while they do.
  assign data_enable = fill_valid_q || read_valid;
  assign data_address = fill_valid_q ? {beat_way, beat_set, beat_count} : {read_way, read_set, read_pair};

  ram_l0_data u_data_even (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_valid_q),
    .address    (data_address),
    .write_data (fill_data_q[127:0]),
    .read_data  (read_data[127:0])
  );

  ram_l0_data u_data_odd (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_valid_q),
    .address    (data_address),
    .write_data (fill_data_q[255:128]),
    .read_data  (read_data[255:128])
  );

endmodule
