// Clause buffer

module slice_clause_buffer (
  input  logic         clk,

  // Loader writes, one quadword pair a cycle
  input  logic [1:0]   wr_en,
  input  logic [2:0]   wr_warp,
  input  logic         wr_slot,
  input  logic [2:0]   wr_pair,
  input  logic [255:0] wr_data,

  // Issue reads, one quadword a cycle
  input  logic         rd_en,
  input  logic [2:0]   rd_warp,
  input  logic         rd_slot,
  input  logic [3:0]   rd_index,
  output logic [127:0] rd_data
);

  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [1:0]   read_enable;
  logic         read_bank_q;
  logic [127:0] bank_data [2];

  assign write_address = {wr_warp, wr_slot, wr_pair};
  assign read_address = {rd_warp, rd_slot, rd_index[3:1]};

  // Raise only the addressed bank's read enable
  assign read_enable[0] = rd_en & ~rd_index[0];
  assign read_enable[1] = rd_en & rd_index[0];

  // Bank 0 holds even quadwords, bank 1 odd ones
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      ram_clause u_ram (
        .clk           (clk),
        .read_enable   (read_enable[bank]),
        .read_address  (read_address),
        .read_data     (bank_data[bank][64*half +: 64]),
        .write_enable  (wr_en[bank]),
        .write_address (write_address),
        .write_data    (wr_data[128*bank + 64*half +: 64])
      );
    end
  end

  // Hold the bank select for the read cycle
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank_q <= rd_index[0];
    end
  end

  assign rd_data = read_bank_q ? bank_data[1] : bank_data[0];

endmodule
