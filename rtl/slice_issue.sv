// Issue stage

module slice_issue (
  input  logic         clk,
  input  logic         rst_n,

  // Picked quadword in its read cycle
  input  logic         pick_valid,
  input  logic [2:0]   pick_warp,
  input  logic         pick_first,
  input  logic         pick_last,
  input  logic         pick_end,
  input  logic         pick_empty,
  input  logic [7:0]   pick_dep_set,
  input  logic         pick_redirected,
  input  logic [127:0] rd_data,
  output logic         credit,
  output logic         busy,

  // Issue port
  output logic         issue_valid,
  input  logic         issue_ready,
  output logic [127:0] issue_data,
  output logic [2:0]   issue_warp,
  output logic         issue_first,
  output logic         issue_last,
  output logic         issue_end,
  output logic         issue_empty,
  output logic [7:0]   issue_dep_set,
  output logic         issue_redirected,

  // Counter events
  output logic         count_issue,
  output logic         count_stall
);

  localparam int Width = 144;

  logic [Width-1:0] arrival;
  logic [Width-1:0] out_q;
  logic [1:0][Width-1:0] skid_q;
  logic             out_valid_q;
  logic [1:0]       skid_count_q;
  logic             skid_read_q;
  logic             skid_write_q;
  logic             out_load;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic [2:0]       held;

  // Zero the data of an empty-clause marker
  assign arrival = {pick_redirected, pick_dep_set, pick_empty, pick_end, pick_last, pick_first, pick_warp, rd_data & {128{~pick_empty}}};

  // Keep issue_ready on register enables only
  assign skid_empty = skid_count_q == 2'd0;
  assign out_load = ~out_valid_q | issue_ready;
  assign skid_pop = out_load & ~skid_empty;
  assign skid_push = pick_valid & ~(out_load & skid_empty);

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= pick_valid | ~skid_empty;
    end
  end

  // Reset the quadword's flags so that no issue output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q[Width-1:128] <= '0;
    end else if (out_load) begin
      out_q[Width-1:128] <= skid_empty ? arrival[Width-1:128] : skid_q[skid_read_q][Width-1:128];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_q[127:0] <= skid_empty ? arrival[127:0] : skid_q[skid_read_q][127:0];
    end
  end

  // Skid entries
  // Every arrival is written into the entry at the write pointer, which the
  // credit keeps free, so issue_ready reaches only the pointers here.
  // Hold the entries in a packed array so that every reader sees plain flops.
  // Read as a two-entry memory with two read ports, they lost their write
  // port at random in the opt_clean pass of Yosys 0.69.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      skid_q[skid_write_q] <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_read_q <= skid_read_q ^ skid_pop;
      skid_write_q <= skid_write_q ^ skid_push;
    end
  end

  // Grant a pick only while the quadwords already in flight still fit
  assign held = {2'b00, out_valid_q} + {1'b0, skid_count_q} + {2'b00, pick_valid};
  assign credit = held <= 3'd2;
  assign busy = out_valid_q | pick_valid;

  // Count transfers and stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_issue <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      count_issue <= out_valid_q & issue_ready;
      count_stall <= out_valid_q & ~issue_ready;
    end
  end

  assign issue_valid = out_valid_q;
  assign issue_data = out_q[127:0];
  assign issue_warp = out_q[130:128];
  assign issue_first = out_q[131];
  assign issue_last = out_q[132];
  assign issue_end = out_q[133];
  assign issue_empty = out_q[134];
  assign issue_dep_set = out_q[142:135];
  assign issue_redirected = out_q[143];

endmodule
