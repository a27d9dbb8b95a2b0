// Reference model of Elko-ORF: FP32 arithmetic, architectural state and expected load-store beats
package orf_ref_model;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] PLUS_ONE = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_FMA = 4'd1;
  localparam logic [3:0] OP_MUL = 4'd2;
  localparam logic [3:0] OP_ADD = 4'd3;
  localparam logic [3:0] OP_MOV = 4'd4;
  localparam logic [3:0] OP_LOAD = 4'd5;
  localparam logic [3:0] OP_STORE = 4'd6;

  localparam logic [1:0] KIND_BANK = 2'd0;
  localparam logic [1:0] KIND_UNIFORM = 2'd1;
  localparam logic [1:0] KIND_IMMEDIATE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // The exact sum is held as a fixed-point integer whose bit 0 weighs 2^-300, below the
  // smallest product of two normal numbers (2^-298), and whose top bit is above 2^257.
  localparam int FIXED_WIDTH = 576;
  localparam int FIXED_OFFSET = 300;

  typedef logic [FIXED_WIDTH-1:0] fixed_t;

  // A beat read from a register whose value is still open carries both candidates, and
  // the open choice that they belong to (0 for none)
  typedef struct {
    logic [511:0] data;
    logic [9:0] tag;
    logic store;
    logic last;
    logic [511:0] other;
    int choice;
  } beat_t;

  // Single rounding, round to nearest even, subnormals flushed on input and output
  function automatic logic [31:0] fp_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic sign_a;
    logic sign_b;
    logic sign_c;
    logic sign_product;
    logic sign_result;
    int exp_a;
    int exp_b;
    int exp_c;
    bit nan_a;
    bit nan_b;
    bit nan_c;
    bit inf_a;
    bit inf_b;
    bit inf_c;
    bit zero_a;
    bit zero_b;
    bit zero_c;
    fixed_t product;
    fixed_t addend;
    fixed_t magnitude;
    fixed_t kept;
    fixed_t below;
    logic [47:0] product_mantissa;
    int top;
    int shift;
    int exponent;
    bit guard;
    bit sticky;

    sign_a = a[31];
    sign_b = b[31];
    sign_c = c[31];
    sign_product = sign_a ^ sign_b;
    nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    nan_c = (c[30:23] == 8'hFF) && (c[22:0] != 0);
    inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    inf_c = (c[30:23] == 8'hFF) && (c[22:0] == 0);
    zero_a = (a[30:23] == 8'h00);
    zero_b = (b[30:23] == 8'h00);
    zero_c = (c[30:23] == 8'h00);

    // NaN and infinity
    if (nan_a || nan_b || nan_c)
      return CANONICAL_NAN;
    if ((inf_a && zero_b) || (zero_a && inf_b))
      return CANONICAL_NAN;
    if (inf_a || inf_b) begin
      if (inf_c && (sign_c != sign_product))
        return CANONICAL_NAN;
      return {sign_product, 8'hFF, 23'd0};
    end
    if (inf_c)
      return {sign_c, 8'hFF, 23'd0};

    // Zero product or zero addend
    if (zero_a || zero_b) begin
      if (zero_c)
        return {sign_product & sign_c, 31'd0};
      return c;
    end

    // Exact sum
    exp_a = int'(a[30:23]) - 127;
    exp_b = int'(b[30:23]) - 127;
    exp_c = int'(c[30:23]) - 127;
    product_mantissa = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product = fixed_t'(product_mantissa) << (exp_a + exp_b - 46 + FIXED_OFFSET);
    if (zero_c)
      addend = '0;
    else
      addend = fixed_t'({1'b1, c[22:0]}) << (exp_c - 23 + FIXED_OFFSET);
    if (zero_c || (sign_c == sign_product)) begin
      magnitude = product + addend;
      sign_result = sign_product;
    end else if (product >= addend) begin
      magnitude = product - addend;
      sign_result = sign_product;
    end else begin
      magnitude = addend - product;
      sign_result = sign_c;
    end
    if (magnitude == 0)
      return 32'h0000_0000;

    // Leading one, searched down from the larger operand
    top = exp_a + exp_b + 1 + FIXED_OFFSET;
    if (!zero_c && (exp_c + FIXED_OFFSET > top))
      top = exp_c + FIXED_OFFSET;
    top = top + 1;
    if (top > FIXED_WIDTH - 1)
      top = FIXED_WIDTH - 1;
    while (!magnitude[top])
      top--;

    // Round to 24 bits with an unbounded exponent
    if (top > 23) begin
      shift = top - 23;
      kept = magnitude >> shift;
      below = magnitude & ((fixed_t'(1) << shift) - 1);
      guard = magnitude[shift-1];
      sticky = (below & ((fixed_t'(1) << (shift - 1)) - 1)) != 0;
      if (guard && (sticky || kept[0]))
        kept = kept + 1;
    end else begin
      kept = magnitude << (23 - top);
    end
    exponent = top - FIXED_OFFSET;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end

    // Range
    if (exponent < -126)
      return {sign_result, 31'd0};
    if (exponent > 127)
      return {sign_result, 8'hFF, 23'd0};
    return {sign_result, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    return fp_fma(a, b, MINUS_ZERO);
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] c);
    return fp_fma(a, PLUS_ONE, c);
  endfunction

  // Operation fields
  function automatic logic [8:0] bank_source(int number, bit last = 0);
    return {last, KIND_BANK, 6'(number)};
  endfunction

  function automatic logic [8:0] uniform_source(int number);
    return {1'b0, KIND_UNIFORM, 6'(number)};
  endfunction

  function automatic logic [8:0] immediate_source();
    return {1'b0, KIND_IMMEDIATE, 6'd0};
  endfunction

  function automatic logic [95:0] make_op(logic [3:0] opcode, int warp, int dest,
                                          logic [8:0] source_a, logic [8:0] source_b,
                                          logic [8:0] source_c, logic [31:0] immediate);
    logic [95:0] op;
    op = '0;
    op[3:0] = opcode;
    op[7:4] = 4'(warp);
    op[13:8] = 6'(dest);
    op[22:14] = source_a;
    op[31:23] = source_b;
    op[40:32] = source_c;
    op[95:64] = immediate;
    return op;
  endfunction

  function automatic logic [8:0] op_source(logic [95:0] op, int index);
    return op[14 + 9*index +: 9];
  endfunction

  // Sources read by each opcode, bit s for source s
  function automatic logic [2:0] sources_read(logic [3:0] opcode);
    case (opcode)
      OP_FMA: return 3'b111;
      OP_MUL: return 3'b011;
      OP_ADD: return 3'b101;
      OP_MOV: return 3'b001;
      OP_LOAD: return 3'b001;
      OP_STORE: return 3'b011;
      default: return 3'b000;
    endcase
  endfunction

  function automatic bit writes_dest(logic [3:0] opcode);
    return opcode inside {OP_FMA, OP_MUL, OP_ADD, OP_MOV, OP_LOAD};
  endfunction

  function automatic logic [31:0] special_value(int index);
    logic [31:0] table_values[32] = '{
      32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
      32'h7FC0_0000, 32'h7F80_0001, 32'hFFC1_2345, 32'h0080_0000,
      32'h8080_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h7F7F_FFFF,
      32'hFF7F_FFFF, 32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0001,
      32'h3F7F_FFFF, 32'h3380_0000, 32'hB380_0000, 32'h3FC0_0000,
      32'h4040_0000, 32'h3DCC_CCCD, 32'h1F80_0000, 32'h5F80_0000,
      32'h0080_0001, 32'h0100_0000, 32'h7F00_0000, 32'h4000_0000,
      32'hC000_0000, 32'h3400_0000, 32'h2000_0000, 32'h1FFF_FFFF};
    return table_values[index % 32];
  endfunction

  // Data memory of the load-store unit, one word space per thread
  class orf_memory;
    logic [31:0] words[16][logic [31:0]];

    // Words that were never stored read as a fixed function of thread and address.
    // Addresses 0x100 to 0x1FF hold special FP values for the directed tests.
    static function logic [31:0] initial_word(int thread, logic [31:0] address);
      logic [31:0] mixed;
      if (address >= 32'h100 && address < 32'h200)
        return special_value(int'(address[7:0]) * 5 + thread * 3);
      mixed = address * 32'h9E37_79B1 + 32'(thread) * 32'h85EB_CA77;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'hC2B2_AE3D;
      return mixed ^ (mixed >> 13);
    endfunction

    function logic [31:0] read(int thread, logic [31:0] address);
      if (words[thread].exists(address))
        return words[thread][address];
      return initial_word(thread, address);
    endfunction

    function void write(int thread, logic [31:0] address, logic [31:0] value);
      words[thread][address] = value;
    endfunction

    function void copy_from(orf_memory other);
      for (int t = 0; t < 16; t++)
        words[t] = other.words[t];
    endfunction
  endclass

  // Architectural state, updated in the order of the operation port
  class orf_model;
    logic [31:0] bank[16][64][16];
    bit defined[16][64];
    logic [31:0] uniform[16][32];
    bit uniform_defined[16][32];
    orf_memory memory;
    beat_t expected[$];
    int errors;

    // Open choice: a register may hold either of two values until a beat shows which
    bit open[16][64];
    logic [31:0] other[16][64][16];
    int choice = 0;
    int settled_choice = 0;
    bit settled_other = 0;
    beat_t open_stores[$];

    function new();
      memory = new();
      clear_registers();
    endfunction

    function void clear_registers();
      foreach (defined[w, r]) begin
        defined[w][r] = 0;
        open[w][r] = 0;
      end
    endfunction

    // A load that had left the block when the rail was lost is still answered, and the
    // scoreboard holds every later operation on its register until then
    function void answer_load(int warp, int number, logic [511:0] data);
      if (defined[warp][number])
        return;
      for (int t = 0; t < 16; t++)
        bank[warp][number][t] = data[32*t +: 32];
      defined[warp][number] = 1;
    endfunction

    // A return without a load meets a result for the same register, and either of them
    // can be the one that stays
    function void open_register(int warp, int number, logic [511:0] data);
      foreach (open[w, r])
        open[w][r] = 0;
      choice++;
      for (int t = 0; t < 16; t++)
        other[warp][number][t] = data[32*t +: 32];
      open[warp][number] = 1;
      if (!defined[warp][number])
        report($sformatf("choice opened on undefined w%0d r%0d", warp, number));
    endfunction

    // The first beat that tells the two values apart settles the choice. Stores that
    // depended on it reach the memory only now, so a load accepted while the choice
    // was open must not read what they wrote.
    function void settle(int which_choice, bit take_other);
      logic [511:0] address;
      if (which_choice != choice || settled_choice == choice)
        return;
      settled_choice = choice;
      settled_other = take_other;
      foreach (open[w, r])
        if (open[w][r]) begin
          if (take_other)
            bank[w][r] = other[w][r];
          open[w][r] = 0;
        end
      foreach (open_stores[k]) begin
        if (!open_stores[k].last) begin
          address = take_other ? open_stores[k].other : open_stores[k].data;
        end else begin
          for (int t = 0; t < 16; t++)
            memory.write(t, address[32*t +: 32],
                         take_other ? open_stores[k].other[32*t +: 32]
                                    : open_stores[k].data[32*t +: 32]);
        end
      end
      open_stores.delete();
    endfunction

    // Which value a beat of a settled choice must show
    function bit settled_to_other(int which_choice, output bit other_value);
      other_value = settled_other;
      return which_choice == settled_choice;
    endfunction

    function void write_uniform(int warp, int number, logic [31:0] value);
      uniform[warp][number] = value;
      uniform_defined[warp][number] = 1;
    endfunction

    function void report(string message);
      errors++;
      $display("ERROR: reference model: %s", message);
    endfunction

    function logic [31:0] source_value(logic [95:0] op, int index, int thread,
                                       bit take_other = 0);
      logic [8:0] source;
      int warp;
      warp = op[7:4];
      source = op_source(op, index);
      case (source[7:6])
        KIND_BANK: begin
          if (!defined[warp][source[5:0]])
            report($sformatf("op %h reads undefined w%0d r%0d", op, warp, source[5:0]));
          if (take_other && open[warp][source[5:0]])
            return other[warp][source[5:0]][thread];
          return bank[warp][source[5:0]][thread];
        end
        KIND_UNIFORM: begin
          if (!uniform_defined[warp][source[4:0]])
            report($sformatf("op %h reads unwritten uniform w%0d u%0d", op, warp, source[4:0]));
          return uniform[warp][source[4:0]];
        end
        KIND_IMMEDIATE: return op[95:64];
        default: return 32'h0000_0000;
      endcase
    endfunction

    function void execute(logic [95:0] op);
      logic [3:0] opcode;
      int warp;
      int dest;
      logic [31:0] value_a[16];
      logic [31:0] value_b[16];
      logic [31:0] value_c[16];
      logic [31:0] result[16];
      logic [2:0] reads;
      logic [31:0] other_a[16];
      logic [31:0] other_b[16];
      bit reads_open;
      beat_t beat;

      opcode = op[3:0];
      warp = op[7:4];
      dest = op[13:8];
      reads = sources_read(opcode);
      reads_open = 0;
      for (int s = 0; s < 3; s++) begin
        logic [8:0] source;
        source = op_source(op, s);
        if (reads[s] && source[7:6] == KIND_BANK && open[warp][source[5:0]])
          reads_open = 1;
      end
      for (int t = 0; t < 16; t++) begin
        value_a[t] = reads[0] ? source_value(op, 0, t) : 32'h0;
        value_b[t] = reads[1] ? source_value(op, 1, t) : 32'h0;
        value_c[t] = reads[2] ? source_value(op, 2, t) : 32'h0;
        other_a[t] = reads[0] ? source_value(op, 0, t, 1) : 32'h0;
        other_b[t] = reads[1] ? source_value(op, 1, t, 1) : 32'h0;
      end
      beat.choice = reads_open ? choice : 0;
      if (reads_open && opcode != OP_STORE)
        report($sformatf("op %h reads a register whose value is still open", op));

      // Results and beats
      case (opcode)
        OP_FMA: foreach (result[t]) result[t] = fp_fma(value_a[t], value_b[t], value_c[t]);
        OP_MUL: foreach (result[t]) result[t] = fp_mul(value_a[t], value_b[t]);
        OP_ADD: foreach (result[t]) result[t] = fp_add(value_a[t], value_c[t]);
        OP_MOV: foreach (result[t]) result[t] = value_a[t];
        OP_LOAD: begin
          foreach (result[t]) result[t] = memory.read(t, value_a[t]);
          foreach (value_a[t]) beat.data[32*t +: 32] = value_a[t];
          beat.tag = {4'(warp), 6'(dest)};
          beat.store = 0;
          beat.last = 1;
          expected.push_back(beat);
        end
        OP_STORE: begin
          foreach (value_a[t]) beat.data[32*t +: 32] = value_a[t];
          foreach (other_a[t]) beat.other[32*t +: 32] = other_a[t];
          beat.tag = {4'(warp), 6'(dest)};
          beat.store = 1;
          beat.last = 0;
          expected.push_back(beat);
          if (reads_open)
            open_stores.push_back(beat);
          foreach (value_b[t]) beat.data[32*t +: 32] = value_b[t];
          foreach (other_b[t]) beat.other[32*t +: 32] = other_b[t];
          beat.last = 1;
          expected.push_back(beat);
          if (reads_open)
            open_stores.push_back(beat);
          else
            foreach (value_a[t]) memory.write(t, value_a[t], value_b[t]);
        end
        default: ;
      endcase

      // Last reads kill before the destination is written
      for (int s = 0; s < 3; s++) begin
        logic [8:0] source;
        source = op_source(op, s);
        if (reads[s] && source[7:6] == KIND_BANK && source[8])
          defined[warp][source[5:0]] = 0;
      end
      if (writes_dest(opcode)) begin
        foreach (result[t]) bank[warp][dest][t] = result[t];
        defined[warp][dest] = 1;
        open[warp][dest] = 0;
      end
    endfunction
  endclass

endpackage
