// Unit testbench of orf_part: the testbench plays the top level (credits, scoreboard,
// load-store unit) and checks every beat against a register model kept in program order.
`timescale 1ns / 1ps

module tb_part;

  localparam int LANES = 4;
  localparam int W = LANES * 32;
  localparam logic [2:0] OP_FMA = 3'd1;
  localparam logic [2:0] OP_MOV = 3'd4;
  localparam logic [2:0] OP_LOAD = 3'd5;
  localparam logic [2:0] OP_STORE = 3'd6;

  typedef struct packed {
    logic [2:0]   op;
    logic [3:0]   warp;
    logic [5:0]   dest;
    logic [2:0]   bank;
    logic [17:0]  regs;
    logic [2:0]   last;
    logic [95:0]  values;
    logic [W-1:0] load_data;
  } packet_t;

  typedef struct packed {
    logic [W-1:0] data;
    logic [9:0]   tag;
    logic         store;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [W-1:0] data;
    logic [9:0]   tag;
    int           due;
  } return_t;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         iss_valid = 0;
  logic [2:0]   iss_op = 0;
  logic [3:0]   iss_warp = 0;
  logic [5:0]   iss_dest = 0;
  logic [2:0]   iss_src_bank = 0;
  logic [17:0]  iss_src_reg = 0;
  logic [2:0]   iss_src_last = 0;
  logic [95:0]  iss_src_value = 0;
  logic         iss_credit;
  logic         disp_valid;
  logic [9:0]   disp_tag;
  logic         lsu_valid;
  logic [W-1:0] lsu_data;
  logic [9:0]   lsu_tag;
  logic         lsu_store;
  logic         lsu_last;
  logic         lsu_pop = 0;
  logic         lr_valid = 0;
  logic [W-1:0] lr_data = 0;
  logic [9:0]   lr_tag = 0;
  logic         lr_credit;
  logic [9:0]   lr_done_tag;
  logic         idle;
  logic [3:0]   scan_out;

  orf_part #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_warp      (iss_warp),
    .iss_dest      (iss_dest),
    .iss_src_bank  (iss_src_bank),
    .iss_src_reg   (iss_src_reg),
    .iss_src_last  (iss_src_last),
    .iss_src_value (iss_src_value),
    .iss_credit    (iss_credit),
    .disp_valid    (disp_valid),
    .disp_tag      (disp_tag),
    .lsu_valid     (lsu_valid),
    .lsu_data      (lsu_data),
    .lsu_tag       (lsu_tag),
    .lsu_store     (lsu_store),
    .lsu_last      (lsu_last),
    .lsu_pop       (lsu_pop),
    .lr_valid      (lr_valid),
    .lr_data       (lr_data),
    .lr_tag        (lr_tag),
    .lr_credit     (lr_credit),
    .lr_done_tag   (lr_done_tag),
    .idle          (idle)
  );

  always #0.5 clk = !clk;

  // Register model, updated in program order when an operation is generated
  logic [W-1:0] model [1024];
  bit           live [1024];
  bit           pending [1024];
  int           release_at [1024];

  packet_t program_queue [$];
  beat_t   expected [$];
  logic [W-1:0] load_queue [$];
  return_t returns [$];

  int cycle = 0;
  int iq_credits = 6;
  int lr_credits = 4;
  int pop_percent = 100;
  int return_delay = 8;
  int errors = 0;
  int beats_checked = 0;
  int issue_cycle [1024];
  int disp_cycle [1024];
  int passed = 0;
  int failed = 0;

  // Event counters read from inside the partition
  int forced_count = 0;
  int early_count = 0;
  int kill_count = 0;
  int drop_count = 0;
  int bank_writes [4][256];

  // Single-precision helpers, exact for the small integers used here
  function automatic logic [31:0] from_int(int v);
    int magnitude;
    int msb;
    logic [31:0] bits;
    if (v == 0) return 32'd0;
    magnitude = v < 0 ? -v : v;
    msb = $clog2(magnitude + 1) - 1;
    bits = {v < 0, 8'(127 + msb), 23'((magnitude << (23 - msb)) & 32'h7fffff)};
    return bits;
  endfunction

  function automatic real to_real(logic [31:0] x);
    logic [63:0] d;
    if (x[30:23] == 0) return $bitstoreal({x[31], 63'd0});
    d = {x[31], 11'(x[30:23]) - 11'd127 + 11'd1023, x[22:0], 29'd0};
    return $bitstoreal(d);
  endfunction

  function automatic logic [31:0] to_single(real r);
    logic [63:0] d;
    d = $realtobits(r);
    if (d[62:52] == 0) return {d[63], 31'd0};
    return {d[63], 8'(int'(d[62:52]) - 1023 + 127), d[51:29]};
  endfunction

  function automatic int tag_of(logic [3:0] warp, logic [5:0] register);
    return {warp, register};
  endfunction

  function automatic logic [W-1:0] random_lanes();
    logic [W-1:0] data;
    for (int l = 0; l < LANES; l++) begin
      data[32*l +: 32] = from_int($urandom_range(16) - 8);
    end
    return data;
  endfunction

  // Model of one operation, which returns 0 when its result would leave the exact range
  function automatic bit execute(ref packet_t p);
    logic [W-1:0] source [3];
    logic [W-1:0] result;
    bit exact = 1;
    for (int s = 0; s < 3; s++) begin
      if (p.bank[s]) begin
        source[s] = model[tag_of(p.warp, p.regs[6*s +: 6])];
      end else begin
        source[s] = {LANES{p.values[32*s +: 32]}};
      end
    end
    case (p.op)
      OP_FMA: begin
        for (int l = 0; l < LANES; l++) begin
          real value;
          value = to_real(source[0][32*l +: 32]) * to_real(source[1][32*l +: 32]) + to_real(source[2][32*l +: 32]);
          if (value > 1048576.0 || value < -1048576.0) exact = 0;
          result[32*l +: 32] = to_single(value);
        end
        if (!exact) return 0;
      end
      OP_MOV: result = source[0];
      OP_LOAD: result = p.load_data;
      default: result = '0;
    endcase
    case (p.op)
      OP_LOAD: begin
        expected.push_back({source[0], p.warp, p.dest, 1'b0, 1'b1});
        load_queue.push_back(p.load_data);
      end
      OP_STORE: begin
        expected.push_back({source[0], p.warp, p.dest, 1'b1, 1'b0});
        expected.push_back({source[1], p.warp, p.dest, 1'b1, 1'b1});
      end
      default: ;
    endcase
    for (int s = 0; s < 3; s++) begin
      if (p.bank[s] && p.last[s]) live[tag_of(p.warp, p.regs[6*s +: 6])] = 0;
    end
    if (p.op != OP_STORE) begin
      model[tag_of(p.warp, p.dest)] = result;
      live[tag_of(p.warp, p.dest)] = 1;
    end
    return 1;
  endfunction

  function automatic packet_t make_packet(logic [2:0] op, logic [3:0] warp, logic [5:0] dest);
    packet_t p;
    p = '0;
    p.op = op;
    p.warp = warp;
    p.dest = dest;
    for (int s = 0; s < 3; s++) begin
      p.values[32*s +: 32] = from_int($urandom_range(16) - 8);
    end
    p.load_data = random_lanes();
    return p;
  endfunction

  function automatic void set_source(ref packet_t p, input int s, input logic [5:0] register, input bit last);
    p.bank[s] = 1'b1;
    p.regs[6*s +: 6] = register;
    p.last[s] = last;
  endfunction

  task automatic add(packet_t p);
    packet_t q;
    q = p;
    if (!execute(q)) begin
      q.op = OP_MOV;
      q.bank[2:1] = '0;
      q.last[2:1] = '0;
      void'(execute(q));
    end
    program_queue.push_back(q);
  endtask

  // Top-level behaviour, all at the falling edge
  always @(negedge clk) begin
    cycle++;
    iss_valid = 0;
    lsu_pop = 0;
    lr_valid = 0;
    if (!rst_n) begin
      iq_credits = 6;
      lr_credits = 4;
    end else begin
      if (iss_credit) iq_credits++;
      if (lr_credit) begin
        lr_credits++;
        pending[lr_done_tag] = 0;
      end
      if (iq_credits > 6 || lr_credits > 4) begin
        $display("ERROR cycle %0d: credits %0d and %0d above the queue sizes", cycle, iq_credits, lr_credits);
        errors++;
      end
      if (disp_valid) begin
        release_at[disp_tag] = cycle + 3;
        disp_cycle[disp_tag] = cycle;
      end
      for (int t = 0; t < 1024; t++) begin
        if (release_at[t] == cycle) pending[t] = 0;
      end

      // Issue
      if (program_queue.size() > 0 && iq_credits > 0) begin
        packet_t p;
        bit blocked;
        p = program_queue[0];
        blocked = p.op != OP_STORE && pending[tag_of(p.warp, p.dest)];
        for (int s = 0; s < 3; s++) begin
          if (p.bank[s] && pending[tag_of(p.warp, p.regs[6*s +: 6])]) blocked = 1;
        end
        if (!blocked) begin
          void'(program_queue.pop_front());
          iss_valid = 1;
          iss_op = p.op;
          iss_warp = p.warp;
          iss_dest = p.dest;
          iss_src_bank = p.bank;
          iss_src_reg = p.regs;
          iss_src_last = p.last;
          iss_src_value = p.values;
          iq_credits--;
          if (p.op != OP_STORE) begin
            pending[tag_of(p.warp, p.dest)] = 1;
            release_at[tag_of(p.warp, p.dest)] = -1;
          end
          issue_cycle[tag_of(p.warp, p.dest)] = cycle;
        end
      end

      // Beats. The top offers a pop whenever it has room, also on an empty queue.
      lsu_pop = $urandom_range(99) < pop_percent;
      if (lsu_pop && lsu_valid) begin
        beat_t b;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected beat tag %h", cycle, lsu_tag);
          errors++;
        end else begin
          b = expected.pop_front();
          beats_checked++;
          if ({lsu_data, lsu_tag, lsu_store, lsu_last} !== b) begin
            $display("ERROR cycle %0d: beat %h %h %b%b, expected %h %h %b%b", cycle,
                     lsu_data, lsu_tag, lsu_store, lsu_last, b.data, b.tag, b.store, b.last);
            errors++;
          end
          if (!b.store) begin
            returns.push_back({load_queue.pop_front(), b.tag, cycle + $urandom_range(return_delay)});
          end
        end
      end

      // Load returns, in any order
      if (lr_credits > 0 && returns.size() > 0) begin
        int pick;
        pick = $urandom_range(returns.size() - 1);
        if (returns[pick].due <= cycle) begin
          lr_valid = 1;
          lr_data = returns[pick].data;
          lr_tag = returns[pick].tag;
          returns.delete(pick);
          lr_credits--;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.writeback_forced) forced_count++;
      if (dut.writeback_grant && !dut.writeback_forced) early_count++;
      if (dut.kill != 0) kill_count++;
      if (dut.return_grant && dut.u_bypass_tags.drop_match != 0) drop_count++;
      for (int b = 0; b < 4; b++) begin
        if (dut.bank_enable[b] && dut.bank_write[b]) bank_writes[b][dut.bank_address[b]]++;
      end
    end
  end

  task automatic start_case();
    rst_n = 0;
    repeat (3) @(posedge clk);
    program_queue.delete();
    expected.delete();
    load_queue.delete();
    returns.delete();
    for (int t = 0; t < 1024; t++) begin
      live[t] = 0;
      pending[t] = 0;
      release_at[t] = -1;
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) bank_writes[b][a] = 0;
    end
    errors = 0;
    forced_count = 0;
    early_count = 0;
    kill_count = 0;
    drop_count = 0;
    // Released between edges, so that the next packet meets the first edge out of reset
    @(posedge clk);
    #0.2;
    rst_n = 1;
  endtask

  task automatic drain();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 20) begin
      @(posedge clk);
      limit++;
      if (program_queue.size() == 0 && expected.size() == 0 && returns.size() == 0 && idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (limit > 200000) begin
        $display("ERROR: no progress, %0d operations and %0d beats left", program_queue.size(), expected.size());
        errors++;
        break;
      end
    end
  endtask

  task automatic finish_case(string name, bit condition, string detail);
    drain();
    if (errors == 0 && condition) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s (%0d errors)", name, detail, errors);
    end
  endtask

  // Stores every live register of a warp so that banks and buffer are compared in full
  task automatic store_all(logic [3:0] warp);
    packet_t p;
    for (int r = 0; r < 64; r++) begin
      if (live[tag_of(warp, r)]) begin
        p = make_packet(OP_STORE, warp, 6'(r));
        set_source(p, 1, 6'(r), 0);
        add(p);
      end
    end
  endtask

  task automatic load(logic [3:0] warp, logic [5:0] register);
    add(make_packet(OP_LOAD, warp, register));
  endtask

  // Directed: one, two and three sources in one bank, each operation alone
  task automatic case_conflict();
    int registers [3][3] = '{'{0, 1, 2}, '{0, 4, 1}, '{0, 4, 8}};
    int latency [3];
    start_case();
    foreach (latency[i]) latency[i] = 0;
    load(0, 0);
    load(0, 1);
    load(0, 2);
    load(0, 4);
    load(0, 8);
    drain();
    for (int i = 0; i < 3; i++) begin
      packet_t p;
      p = make_packet(OP_FMA, 0, 6'(40 + i));
      for (int s = 0; s < 3; s++) begin
        set_source(p, s, 6'(registers[i][s]), 0);
      end
      add(p);
      drain();
      latency[i] = disp_cycle[40 + i] - issue_cycle[40 + i];
    end
    store_all(0);
    finish_case("bank_conflict", latency[0] == 4 && latency[1] == 5 && latency[2] == 6,
                $sformatf("dispatch report %0d, %0d, %0d cycles after issue", latency[0], latency[1], latency[2]));
  endtask

  // Directed: a last read from the buffer frees the entry without a write-back
  task automatic case_hit_kill();
    packet_t p;
    int writes;
    start_case();
    p = make_packet(OP_FMA, 0, 10);
    add(p);
    drain();
    p = make_packet(OP_STORE, 0, 0);
    set_source(p, 0, 10, 0);
    set_source(p, 1, 10, 1);
    add(p);
    drain();
    writes = bank_writes[2][8'h02];
    finish_case("hit_last_read", kill_count == 1 && writes == 0 && dut.u_bypass_tags.valid == 0,
                $sformatf("kills %0d, bank writes %0d", kill_count, writes));
  endtask

  // Directed: bank 0 kept busy by reads, so the buffer fills and write-backs are forced
  task automatic case_forced();
    packet_t p;
    start_case();
    load(0, 0);
    drain();
    for (int r = 4; r < 64; r += 4) begin
      p = make_packet(OP_FMA, 0, 6'(r));
      set_source(p, 0, 0, 0);
      add(p);
    end
    drain();
    store_all(0);
    finish_case("forced_writeback", forced_count > 0, $sformatf("forced %0d, early %0d", forced_count, early_count));
  endtask

  // Directed: idle banks take the oldest entry while at most one entry is free
  task automatic case_early();
    start_case();
    for (int r = 0; r < 16; r++) begin
      add(make_packet(OP_FMA, 1, 6'(r)));
    end
    drain();
    store_all(1);
    finish_case("early_writeback", early_count > 0 && forced_count == 0,
                $sformatf("forced %0d, early %0d", forced_count, early_count));
  endtask

  // Directed: a load return drops the buffered result of the same register
  task automatic case_return_drop();
    packet_t p;
    start_case();
    add(make_packet(OP_FMA, 2, 20));
    drain();
    load(2, 20);
    drain();
    p = make_packet(OP_STORE, 2, 0);
    set_source(p, 1, 20, 0);
    add(p);
    finish_case("return_drop", drop_count == 1, $sformatf("drops %0d", drop_count));
  endtask

  // Reset in mid-traffic, then a packet and a load return at the first edge after it
  task automatic case_reset();
    packet_t p;
    bit quiet_in_reset;
    start_case();
    for (int i = 0; i < 40; i++) begin
      p = make_packet(i % 3 == 0 ? OP_LOAD : OP_FMA, 4'(i % 4), 6'(i));
      add(p);
      p = make_packet(OP_STORE, 4'(i % 4), 0);
      set_source(p, 0, 6'(i), 0);
      add(p);
    end
    repeat (30) @(posedge clk);
    rst_n = 0;
    quiet_in_reset = 1;
    repeat (2) begin
      @(posedge clk);
      #0.2;
      if (!idle || lsu_valid || iss_credit || lr_credit || disp_valid) quiet_in_reset = 0;
    end
    start_case();
    live[tag_of(3, 5)] = 1;
    model[tag_of(3, 5)] = random_lanes();
    pending[tag_of(3, 5)] = 1;
    returns.push_back({model[tag_of(3, 5)], 10'(tag_of(3, 5)), 0});
    add(make_packet(OP_FMA, 3, 6));
    p = make_packet(OP_STORE, 3, 0);
    set_source(p, 0, 5, 0);
    set_source(p, 1, 6, 0);
    add(p);
    finish_case("reset_mid_traffic", quiet_in_reset, $sformatf("outputs quiet in reset %0d", quiet_in_reset));
  endtask

  // Random traffic, checked beat by beat and by a final store of every live register
  task automatic case_random(string name, int count, int warps, int registers, int bank_percent,
                             int last_percent, int pops, int delay);
    packet_t p;
    int choice;
    int live_list [$];
    start_case();
    pop_percent = pops;
    return_delay = delay;
    for (int i = 0; i < count; i++) begin
      logic [3:0] warp;
      warp = 4'($urandom_range(warps - 1));
      live_list.delete();
      for (int r = 0; r < registers; r++) begin
        if (live[tag_of(warp, r)]) live_list.push_back(r);
      end
      choice = $urandom_range(99);
      if (choice < 55) begin
        p = make_packet(OP_FMA, warp, 6'($urandom_range(registers - 1)));
      end else if (choice < 70) begin
        p = make_packet(OP_MOV, warp, 6'($urandom_range(registers - 1)));
      end else if (choice < 85) begin
        p = make_packet(OP_LOAD, warp, 6'($urandom_range(registers - 1)));
      end else begin
        p = make_packet(OP_STORE, warp, 6'($urandom_range(63)));
      end
      for (int s = 0; s < 3; s++) begin
        bit reads;
        reads = p.op == OP_FMA || s == 0 || (s == 1 && p.op == OP_STORE);
        if (reads && live_list.size() > 0 && $urandom_range(99) < bank_percent) begin
          set_source(p, s, 6'(live_list[$urandom_range(live_list.size() - 1)]), $urandom_range(99) < last_percent);
        end
      end
      add(p);
      while (program_queue.size() > 8) @(posedge clk);
    end
    for (int w = 0; w < warps; w++) store_all(4'(w));
    finish_case(name, beats_checked > 0, $sformatf("%0d operations, %0d beats so far, forced %0d, early %0d, kills %0d, drops %0d",
                count, beats_checked, forced_count, early_count, kill_count, drop_count));
    pop_percent = 100;
    return_delay = 8;
  endtask

  initial begin
    for (int t = 0; t < 1024; t++) begin
      issue_cycle[t] = 0;
      disp_cycle[t] = 0;
    end
    case_conflict();
    case_hit_kill();
    case_forced();
    case_early();
    case_return_drop();
    case_reset();
    case_random("random_mixed", 1500, 4, 64, 70, 20, 80, 10);
    case_random("random_pressure", 1500, 16, 16, 90, 5, 100, 30);
    case_random("random_slow_port", 800, 2, 12, 80, 30, 30, 4);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
