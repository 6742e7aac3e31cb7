// Request tree node

module ifu_request_node #(
  parameter logic [1:0] INPUT_LINK = 2'b11,
  parameter logic [2:0] SLICE_0 = 3'd0,
  parameter logic [2:0] SLICE_1 = 3'd0,
  parameter int WEIGHT_0 = 1,
  parameter int WEIGHT_1 = 1,
  parameter bit OUTPUT_LINK = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  miss_valid,
  output logic [1:0]  miss_ready,
  input  logic [81:0] miss_addr,
  input  logic [5:0]  miss_entry,
  input  logic [1:0]  miss_prefetch,

  input  logic [1:0]  child_valid,
  input  logic [47:0] child_beat,
  output logic [1:0]  child_credit,

  output logic        parent_valid,
  output logic [23:0] parent_beat,
  input  logic        parent_credit,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_data
);

  localparam logic [2:0] SLICE [2] = '{SLICE_0, SLICE_1};

  logic [1:0]  head_valid;
  logic [47:0] head_request [2];
  logic [1:0]  grant;

  // Input buffers
  for (genvar side = 0; side < 2; side++) begin : g_input
    if (INPUT_LINK[side]) begin : g_link
      logic [1:0]  slot_valid;
      logic        write_slot;
      logic        read_slot;
      logic        second_beat;
      logic        credit_q;
      logic [23:0] slot_high [2];
      logic [23:0] slot_low [2];
      logic [23:0] beat;

      assign beat = child_beat[24*side +: 24];

      // Assemble two beats into a free slot
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid <= 2'b00;
          write_slot <= 1'b0;
          read_slot <= 1'b0;
          second_beat <= 1'b0;
          credit_q <= 1'b0;
        end else begin
          if (child_valid[side]) begin
            second_beat <= !second_beat;
          end
          if (child_valid[side] && second_beat) begin
            write_slot <= !write_slot;
          end
          if (grant[side]) begin
            read_slot <= !read_slot;
          end
          for (int index = 0; index < 2; index++) begin
            if (child_valid[side] && second_beat && write_slot == 1'(index)) begin
              slot_valid[index] <= 1'b1;
            end else if (grant[side] && read_slot == 1'(index)) begin
              slot_valid[index] <= 1'b0;
            end
          end
          credit_q <= grant[side];
        end
      end

      for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic high_clk;
        logic low_clk;

        ifu_clock_gate u_high_gate (
          .clk         (clk),
          .enable      (child_valid[side] && !second_beat && write_slot == 1'(slot)),
          .test_enable (scan_en),
          .gclk        (high_clk)
        );

        ifu_clock_gate u_low_gate (
          .clk         (clk),
          .enable      (child_valid[side] && second_beat && write_slot == 1'(slot)),
          .test_enable (scan_en),
          .gclk        (low_clk)
        );

        logic [23:0] high;
        logic [23:0] low;

        always_ff @(posedge high_clk) begin
          high <= beat;
        end

        always_ff @(posedge low_clk) begin
          low <= beat;
        end

        assign slot_high[slot] = high;
        assign slot_low[slot] = low;
      end

      assign head_valid[side] = slot_valid[read_slot];
      assign head_request[side] = {slot_high[read_slot], slot_low[read_slot]};
      assign child_credit[side] = credit_q;
      assign miss_ready[side] = 1'b0;
    end else begin : g_slice
      logic        full;
      logic        ready_q;
      logic [44:0] request;
      logic        request_clk;
      logic        accept;

      assign accept = miss_valid[side] && ready_q;

      // Hold one request from the slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          full <= 1'b0;
          ready_q <= 1'b0;
        end else begin
          full <= accept || (full && !grant[side]);
          ready_q <= !(accept || (full && !grant[side]));
        end
      end

      ifu_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (request_clk)
      );

      always_ff @(posedge request_clk) begin
        request <= {miss_entry[3*side +: 3], miss_prefetch[side], miss_addr[41*side +: 41]};
      end

      assign head_valid[side] = full;
      assign head_request[side] = {SLICE[side], request};
      assign miss_ready[side] = ready_q;
      assign child_credit[side] = 1'b0;
    end
  end

  // Weigh the inputs by the slices behind them.
  // Turns run over WEIGHT_0 + WEIGHT_1 grants, so under full load every
  // slice gets an equal share of the root.
  localparam int TURNS = WEIGHT_0 + WEIGHT_1;

  logic [3:0]  turn;
  logic        pick_1;
  logic        load;
  logic        can_load;
  logic [47:0] chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'd0;
    end else if (load) begin
      turn <= turn == 4'(TURNS - 1) ? 4'd0 : turn + 4'd1;
    end
  end

  assign pick_1 = head_valid[1] && (!head_valid[0] || turn >= 4'(WEIGHT_0));
  assign chosen = pick_1 ? head_request[1] : head_request[0];
  assign load = (head_valid[0] || head_valid[1]) && can_load;
  assign grant[1] = load && pick_1;
  assign grant[0] = load && !pick_1;

  if (OUTPUT_LINK) begin : g_link_out
    logic [1:0]  credits;
    logic        valid_q;
    logic        second_q;
    logic [23:0] beat_q;
    logic [23:0] low_half;
    logic        beat_clk;
    logic        low_clk;

    assign can_load = credits != 2'd0 && (!valid_q || second_q);

    // Track credits and the beat on the link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 2'd2;
        valid_q <= 1'b0;
        second_q <= 1'b0;
      end else begin
        credits <= credits - {1'b0, load} + {1'b0, parent_credit};
        valid_q <= load || (valid_q && !second_q);
        second_q <= !load && valid_q && !second_q;
      end
    end

    ifu_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (load || (valid_q && !second_q)),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    ifu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= load ? chosen[47:24] : low_half;
    end

    always_ff @(posedge low_clk) begin
      low_half <= chosen[23:0];
    end

    assign parent_valid = valid_q;
    assign parent_beat = beat_q;
    assign req_valid = 1'b0;
    assign req_data = '0;
  end else begin : g_port_out
    logic        valid_q;
    logic [47:0] request_q;
    logic        request_clk;

    // Take req_ready straight into the load enable, so the request holds
    // while it waits and is never offered twice.
    assign can_load = !valid_q || req_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load || (valid_q && !req_ready);
      end
    end

    ifu_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    // Clear the request in reset, so the port never shows unknown bits
    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        request_q <= 48'd0;
      end else begin
        request_q <= chosen;
      end
    end

    assign req_valid = valid_q;
    assign req_data = request_q;
    assign parent_valid = 1'b0;
    assign parent_beat = '0;
  end

endmodule
