// Operation generator for the Elko-ORF testbench
package orf_program;
  import orf_ref_model::*;

  class orf_generator;
    // Register liveness as of the last generated operation
    bit live[16][64];
    bit uniform_ready[16][32];
    logic [95:0] ops[$];

    function void clear_registers();
      foreach (live[w, r])
        live[w][r] = 0;
    endfunction

    // Queues an operation and tracks which registers it kills and defines
    function void send(logic [95:0] op);
      logic [2:0] reads;
      logic [8:0] source;
      reads = sources_read(op[3:0]);
      for (int s = 0; s < 3; s++) begin
        source = op_source(op, s);
        if (reads[s] && source[7:6] == KIND_BANK && !live[op[7:4]][source[5:0]])
          $error("generator reads dead register w%0d r%0d", op[7:4], source[5:0]);
        if (reads[s] && source[7:6] == KIND_BANK && source[8])
          live[op[7:4]][source[5:0]] = 0;
      end
      if (writes_dest(op[3:0]))
        live[op[7:4]][op[13:8]] = 1;
      ops.push_back(op);
    endfunction

    function int live_count(int warp);
      int count = 0;
      for (int r = 0; r < 64; r++)
        count += live[warp][r];
      return count;
    endfunction

    // A random live register of the warp, or -1
    function int pick_live(int warp, int bank = -1);
      int candidates[$];
      for (int r = 0; r < 64; r++)
        if (live[warp][r] && (bank < 0 || ((r + warp) % 4) == bank))
          candidates.push_back(r);
      if (candidates.size() == 0)
        return -1;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    function int pick_uniform(int warp);
      int candidates[$];
      for (int u = 0; u < 32; u++)
        if (uniform_ready[warp][u])
          candidates.push_back(u);
      if (candidates.size() == 0)
        return -1;
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // A source of any kind; bank sources only from live registers
    function logic [8:0] random_source(int warp, int last_percent);
      int number;
      int choice;
      choice = $urandom_range(99);
      if (choice < 60) begin
        number = pick_live(warp);
        if (number >= 0)
          return bank_source(number, $urandom_range(99) < last_percent);
      end
      if (choice < 80) begin
        number = pick_uniform(warp);
        if (number >= 0)
          return {1'b0, KIND_UNIFORM, 1'($urandom), 5'(number)};
      end
      if (choice < 97)
        return {1'($urandom), KIND_IMMEDIATE, 6'($urandom)};
      return {1'($urandom), KIND_RESERVED, 6'($urandom)};
    endfunction

    // Keeps a last-read mark only on the final read of a register within one operation
    function logic [95:0] tidy_last(logic [95:0] op);
      logic [2:0] reads;
      logic [8:0] earlier;
      logic [8:0] later;
      reads = sources_read(op[3:0]);
      for (int s = 0; s < 3; s++)
        for (int later_index = s + 1; later_index < 3; later_index++) begin
          earlier = op_source(op, s);
          later = op_source(op, later_index);
          if (reads[s] && reads[later_index] && earlier[7:6] == KIND_BANK &&
              later[7:6] == KIND_BANK && earlier[5:0] == later[5:0])
            op[14 + 9*s + 8] = 1'b0;
        end
      return op;
    endfunction

    function logic [31:0] random_value();
      int choice;
      choice = $urandom_range(99);
      if (choice < 25)
        return special_value($urandom_range(31));
      if (choice < 75)
        return {1'($urandom), 8'($urandom_range(150, 104)), 23'($urandom)};
      return $urandom;
    endfunction

    // One random operation of the warp; loads and stores use a small address window
    function logic [95:0] random_op(int warp, int last_percent, int memory_percent);
      logic [3:0] opcode;
      int dest;
      int choice;
      logic [8:0] address;
      logic [95:0] op;
      choice = $urandom_range(99);
      if (choice < memory_percent / 2)
        opcode = OP_LOAD;
      else if (choice < memory_percent)
        opcode = OP_STORE;
      else if (choice < memory_percent + 3)
        opcode = 4'($urandom_range(15, 7));
      else if (choice < memory_percent + 6)
        opcode = OP_NOP;
      else
        opcode = 4'($urandom_range(4, 1));
      dest = (live_count(warp) > 24) ? pick_live(warp) : $urandom_range(63);
      op = make_op(opcode, warp, dest, random_source(warp, last_percent),
                   random_source(warp, last_percent), random_source(warp, last_percent),
                   random_value());
      if (opcode inside {OP_LOAD, OP_STORE}) begin
        address = {1'b0, KIND_IMMEDIATE, 6'd0};
        op[95:64] = 32'h4000 + $urandom_range(15);
        op[22:14] = address;
      end
      op[63:41] = 23'($urandom);
      return tidy_last(op);
    endfunction

    // An operation that reads no bank register
    function logic [95:0] safe_op(int warp);
      logic [8:0] source_b;
      int number;
      number = pick_uniform(warp);
      source_b = (number >= 0) ? uniform_source(number) : immediate_source();
      case ($urandom_range(3))
        0: return make_op(OP_FMA, warp, $urandom_range(63), immediate_source(), source_b,
                          immediate_source(), random_value());
        1: return make_op(OP_MOV, warp, $urandom_range(63), source_b, 9'd0, 9'd0,
                          random_value());
        2: return make_op(OP_STORE, warp, $urandom_range(63), immediate_source(), source_b,
                          9'd0, 32'h4000 + $urandom_range(15));
        default: return make_op(OP_NOP, warp, 0, 9'd0, 9'd0, 9'd0, 32'd0);
      endcase
    endfunction

    // Loads fresh values into registers of the warp
    function void fill(int warp, int count);
      for (int k = 0; k < count; k++)
        send(make_op(OP_LOAD, warp, $urandom_range(63), immediate_source(), 9'd0, 9'd0,
                     $urandom));
    endfunction

    // Stores every live register of the warps and kills it
    function void dump(int first_warp = 0, int last_warp = 15);
      for (int w = first_warp; w <= last_warp; w++)
        for (int r = 0; r < 64; r++)
          if (live[w][r])
            send(make_op(OP_STORE, w, r, immediate_source(), bank_source(r, 1), 9'd0,
                         32'h8000_0000 + 64*w + r));
    endfunction
  endclass

endpackage
