// Clause header decoder

module slice_header_decode (
  // Reserved header bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [43:0]  address,
  output logic [3:0]   count,
  output logic [7:0]   wait_mask,
  output logic [7:0]   set_mask,
  output logic [1:0]   kind,
  output logic         is_end,
  output logic         is_error,
  output logic [43:0]  next_address
);

  logic [43:0] sequential_address;
  logic [43:0] branch_address;

  // Split the fields
  assign count = header[3:0];
  assign wait_mask = header[11:4];
  assign set_mask = header[19:12];
  assign kind = header[21:20];

  // Treat the reserved kind as an end
  assign is_end = kind[1];
  assign is_error = kind == 2'd3;

  // Form both successors and pick one
  assign sequential_address = address + {40'd0, count} + 44'd1;
  assign branch_address = address + {{12{header[63]}}, header[63:32]};
  assign next_address = (kind == 2'd1) ? branch_address : sequential_address;

endmodule
