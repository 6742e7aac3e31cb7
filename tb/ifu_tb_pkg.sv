// Brail-IFU bench model

package ifu_tb_pkg;

  localparam int SLICES = 8;
  localparam int SLOTS = 8;

  // Allow six quadwords of the old path after a redirect. The redirect pin register, the pick and read
  // stages, the issue register and the two skid entries can each hold one.
  localparam int STALE_LIMIT = 6;

  // Fixed numbers of the interface
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CREDITS = 4;
  // Three cycles of internal reset and then 16, counted in edges from the pin's rise
  localparam int CREDIT_START_CYCLES = 19;
  localparam int ACK_BOUND_CYCLES = 4;
  localparam int CONTROL_CORE_CYCLES = 12;
  localparam int CONTROL_REG_CYCLES = 4;
  localparam int STATUS_RESET_REG_CYCLES = 3;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_INVALIDATE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_ERROR = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h05;
  localparam logic [7:0] REG_ISSUED = 8'h10;
  localparam logic [7:0] REG_MISSES = 8'h11;
  localparam logic [7:0] REG_FILLS = 8'h12;
  localparam logic [7:0] REG_STALLS = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h1FB0_0008;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_01FF;

  typedef logic [43:0] quad_address_t;
  typedef logic [40:0] line_address_t;

  // Seeded source, independent of the simulator's own
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] quad();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  Random random_source;

  // Program image, read by the memory side and the reference model
  logic [127:0] image[quad_address_t];
  quad_address_t clause_headers[$];

  // Lines already returned to the block, which new code must never touch
  bit fetched_line[line_address_t];
  int image_errors = 0;

  // Clause boundaries at which the successor gap is measured
  logic [1:0] gap_header[quad_address_t];

  function automatic logic [127:0] filler(quad_address_t address);
    return {address[31:0] ^ 32'hA5C3_0F96, 20'h5EED1, address, 32'h0BAD_F00D ^ {address[43:32], 20'h0}};
  endfunction

  function automatic logic [127:0] read_quad(quad_address_t address);
    if (image.exists(address)) return image[address];
    return filler(address);
  endfunction

  function automatic bit line_has_code(line_address_t line);
    for (int index = 0; index < 8; index++) begin
      if (image.exists({line, 3'(index)})) return 1;
    end
    return 0;
  endfunction

  function automatic logic [255:0] line_beat(line_address_t line, int beat);
    return {read_quad({line, 3'(2 * beat + 1)}), read_quad({line, 3'(2 * beat)})};
  endfunction

  // Header fields
  function automatic logic [127:0] make_header(int count, logic [7:0] wait_mask, logic [7:0] set_mask, int kind, logic signed [31:0] offset);
    logic [127:0] header;
    header = random_source.quad();
    header[3:0] = 4'(count);
    header[11:4] = wait_mask;
    header[19:12] = set_mask;
    header[21:20] = 2'(kind);
    header[63:32] = offset;
    return header;
  endfunction

  // Program shape
  class Shape;
    int clauses_min = 3;
    int clauses_max = 10;
    int count_min = 1;
    int count_max = 15;
    int empty_percent = 0;
    int branch_percent = 25;
    int set_percent = 30;
    int wait_percent = 30;
    int reserved_percent = 0;
    int gap_max = 20;
    bit backward = 1;
  endclass

  // Place new code upward and downward from a seeded middle
  quad_address_t upper_free;
  quad_address_t lower_free;

  function automatic void place_code(quad_address_t middle);
    upper_free = middle;
    lower_free = middle;
  endfunction

  // Leave a whole line above old code, since a next-line prefetch may already hold it
  function automatic quad_address_t allocate(int quads, int gap_max, bit backward);
    quad_address_t base;
    int gap;
    gap = random_source.range(0, gap_max);
    if (backward && random_source.chance(35)) begin
      lower_free = (lower_free & ~44'h7) - quad_address_t'(quads + gap);
      base = lower_free;
    end else begin
      base = ((upper_free + 44'd15) & ~44'h7) + quad_address_t'(gap);
      upper_free = base + quad_address_t'(quads);
    end
    return base;
  endfunction

  function automatic void write_clause(quad_address_t at, int count, logic [7:0] wait_mask, logic [7:0] set_mask, int kind,
                                       logic signed [31:0] offset);
    for (int index = 0; index <= count; index++) begin
      quad_address_t address;
      address = at + quad_address_t'(index);
      if (fetched_line.exists(address[43:3]) || image.exists(address)) begin
        $display("ERROR bench: code written at %h, which is already in use", address);
        image_errors++;
      end
    end
    image[at] = make_header(count, wait_mask, set_mask, kind, offset);
    clause_headers.push_back(at);
    for (int index = 1; index <= count; index++) begin
      image[at + quad_address_t'(index)] = random_source.quad();
    end
  endfunction

  // Write a chain of clauses and return the address of its first header
  function automatic quad_address_t make_program(Shape shape);
    int clauses;
    int counts[$];
    logic [7:0] waits[$];
    logic [7:0] sets[$];
    bit branch_after[$];
    quad_address_t headers[$];
    logic [7:0] recent;
    int first;

    clauses = random_source.range(shape.clauses_min, shape.clauses_max);
    recent = 0;
    for (int index = 0; index < clauses; index++) begin
      int count;
      logic [7:0] wait_mask;
      logic [7:0] set_mask;
      count = random_source.chance(shape.empty_percent) ? 0 : random_source.range(shape.count_min, shape.count_max);
      wait_mask = 0;
      set_mask = 0;
      if (random_source.chance(shape.wait_percent)) begin
        wait_mask = recent != 0 && random_source.chance(70) ? recent : 8'(1 << random_source.below(8));
      end
      if (random_source.chance(shape.set_percent)) begin
        set_mask = 8'(1 << random_source.below(8));
        if (random_source.chance(20)) set_mask |= 8'(1 << random_source.below(8));
      end
      if (count != 0) recent = set_mask;
      counts.push_back(count);
      waits.push_back(wait_mask);
      sets.push_back(set_mask);
      branch_after.push_back(index < clauses - 1 && random_source.chance(shape.branch_percent));
    end

    // Place each run of sequential clauses as one segment
    first = 0;
    for (int index = 0; index < clauses; index++) begin
      if (branch_after[index] || index == clauses - 1) begin
        int size;
        quad_address_t base;
        size = 0;
        for (int member = first; member <= index; member++) size += 1 + counts[member];
        base = allocate(size, shape.gap_max, shape.backward);
        for (int member = first; member <= index; member++) begin
          headers.push_back(base);
          base += quad_address_t'(1 + counts[member]);
        end
        first = index + 1;
      end
    end

    for (int index = 0; index < clauses; index++) begin
      int kind;
      logic signed [31:0] offset;
      offset = 32'(random_source.next());
      if (index == clauses - 1) begin
        kind = random_source.chance(shape.reserved_percent) ? 3 : 2;
      end else if (branch_after[index]) begin
        kind = 1;
        offset = 32'(headers[index + 1] - headers[index]);
      end else begin
        kind = 0;
      end
      write_clause(headers[index], counts[index], waits[index], sets[index], kind, offset);
    end
    return headers[0];
  endfunction

  // Expected quadword stream of one warp, walked from a clause header
  class Cursor;
    quad_address_t header_address;
    int count;
    logic [7:0] wait_mask;
    logic [7:0] set_mask;
    int kind;
    logic signed [31:0] offset;
    int index;
    bit done;

    function void start(quad_address_t pc);
      header_address = pc;
      index = 0;
      done = 0;
      decode();
    endfunction

    function void decode();
      logic [127:0] header;
      header = read_quad(header_address);
      count = int'(header[3:0]);
      wait_mask = header[11:4];
      set_mask = header[19:12];
      kind = int'(header[21:20]);
      offset = header[63:32];
    endfunction

    function int quads();
      return count == 0 ? 1 : count;
    endfunction

    function logic [127:0] data();
      return count == 0 ? 128'b0 : read_quad(header_address + quad_address_t'(1 + index));
    endfunction

    function bit first();
      return index == 0;
    endfunction

    function bit last();
      return index == quads() - 1;
    endfunction

    function bit is_end();
      return last() && kind >= 2;
    endfunction

    function bit empty();
      return count == 0;
    endfunction

    function logic [7:0] dep_set();
      return count == 0 ? 8'b0 : set_mask;
    endfunction

    function void advance();
      index++;
      if (index < quads()) return;
      if (kind >= 2) begin
        done = 1;
        return;
      end
      if (kind == 0) header_address = header_address + quad_address_t'(1 + count);
      else header_address = header_address + {{12{offset[31]}}, offset};
      index = 0;
      decode();
    endfunction

    function Cursor copy();
      Cursor twin;
      twin = new();
      twin.header_address = header_address;
      twin.count = count;
      twin.wait_mask = wait_mask;
      twin.set_mask = set_mask;
      twin.kind = kind;
      twin.offset = offset;
      twin.index = index;
      twin.done = done;
      return twin;
    endfunction

    // Count the quadwords still to come, up to a limit
    function int remaining(int limit);
      Cursor walker;
      int total;
      if (done) return 0;
      walker = copy();
      total = 0;
      while (!walker.done && total < limit) begin
        walker.advance();
        total++;
      end
      return total;
    endfunction

    // Tell whether the rest of the path decodes a reserved kind
    function bit reaches_reserved();
      Cursor walker;
      int steps;
      walker = copy();
      steps = 0;
      while (!walker.done && steps < 4096) begin
        if (walker.kind == 3) return 1;
        walker.advance();
        steps++;
      end
      return 0;
    endfunction

    function string where();
      return $sformatf("clause %h quadword %0d", header_address, index);
    endfunction
  endclass

  // Engine-side state of one warp slot
  class Warp;
    bit active;
    bit ended;
    int ended_cycle;
    int progress_cycle;
    Cursor path;
    Cursor old_path;
    bit redirect_pending;
    int stale;
    logic [7:0] busy;
    int released_cycle[8];
    int taken;

    function new();
      path = new();
      old_path = new();
      for (int slot = 0; slot < 8; slot++) released_cycle[slot] = -1000;
    endfunction

    function void launch(quad_address_t pc, int cycle);
      active = 1;
      ended = 0;
      progress_cycle = cycle;
      path = new();
      path.start(pc);
      redirect_pending = 0;
      stale = 0;
      busy = 0;
      taken = 0;
    endfunction

    // Restart on a new path, also after issue_end while release_end is still held
    function void redirect(quad_address_t pc);
      old_path = path.copy();
      path = new();
      path.start(pc);
      redirect_pending = 1;
      stale = 0;
      ended = 0;
    endfunction
  endclass

endpackage
