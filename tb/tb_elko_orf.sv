// Self-checking top-level testbench of Elko-ORF
module tb_elko_orf;
  timeunit 1ns;
  timeprecision 1ps;

  import orf_ref_model::*;
  import orf_program::*;

  localparam logic [11:0] ADDR_ID = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h804;
  localparam logic [11:0] ADDR_ISSUED = 12'h808;
  localparam logic [31:0] ID_VALUE = 32'h454C_4B01;

  localparam int STATE_ON = 0;
  localparam int STATE_DRAIN = 1;
  localparam int STATE_OFF = 2;

  // Ports
  logic         clk = 0;
  logic         rst_n;
  logic         cfg_clk = 0;
  logic         cfg_rst_n;
  logic         op_valid = 0;
  logic         op_ready;
  logic [95:0]  op_data = '0;
  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         pwr_req = 0;
  logic         pwr_rail_good = 1;
  logic         pwr_ack;
  logic         lsu_valid;
  logic         lsu_ready;
  logic [511:0] lsu_data;
  logic [9:0]   lsu_tag;
  logic         lsu_store;
  logic         lsu_last;
  logic         lr_valid;
  logic         lr_ready;
  logic [511:0] lr_data;
  logic [9:0]   lr_tag;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  elko_orf dut (.*);

  orf_lsu_model u_lsu (.*);

  orf_port_checker u_checker (.*);

  // Both resets start low. They are driven high at time 0 and fall just after it, so
  // that flip-flops with an asynchronous clear see the edge in every simulator and from
  // any start state, before the first clock edge.
  initial begin
    rst_n = 1;
    cfg_rst_n = 1;
    #0.1;
    rst_n = 0;
    cfg_rst_n = 0;
  end

  // Clocks
  real period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register port clock starts at an odd phase so that its edges drift against clk
  initial begin
    #1.237;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Bench state
  orf_model model = new();
  orf_generator generator = new();
  string test_name = "directed";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  int gap_percent = 0;
  bit driver_enable = 1;
  bit drop_offered = 0;
  longint accepted = 0;
  longint issued_expected = 0;
  bit log_accepts = 0;
  longint accept_log[$];
  longint beat_accept[$];
  longint beat_op_accept[$];
  longint beat_cycle_log[$];
  bit log_beats = 0;
  longint store_beat_log[$];
  bit log_store_beats = 0;
  longint last_store_beat = 0;
  logic [9:0] return_order[$];
  bit log_returns = 0;

  // A register-port write that races the stores which read the register (tag RACE_TAG)
  localparam logic [9:0] RACE_TAG = 10'h07F;
  bit race_active = 0;
  bit race_seen_new = 0;
  logic [31:0] race_old;
  logic [31:0] race_new;
  longint race_ack_cycle;
  int race_old_count = 0;
  int race_new_count = 0;
  longint cfg_ack_cycle = -1;
  int cfg_hold_ticks = 0;
  bit scan_bypass_check = 0;
  longint head_first_valid = -1;
  bit measure_latency = 0;
  int latency_log[$];
  int lr_busy_cycles = 0;
  int lr_stall_cycles = 0;
  int beats_checked = 0;

  function void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Operation driver and reference model, in port order
  always @(posedge clk) begin
    bit taken;
    taken = (op_valid === 1'b1) && (op_ready === 1'b1);
    if (taken) begin
      model.execute(op_data);
      accepted++;
      issued_expected++;
      if (log_accepts)
        accept_log.push_back(cycle);
      if (op_data[3:0] == OP_LOAD) begin
        beat_accept.push_back(cycle);
        beat_op_accept.push_back(cycle);
      end
      if (op_data[3:0] == OP_STORE) begin
        beat_accept.push_back(cycle);
        beat_accept.push_back(-1);
        beat_op_accept.push_back(cycle);
        beat_op_accept.push_back(cycle);
      end
    end
    if (rst_n !== 1'b1 || drop_offered) begin
      op_valid <= 0;
      drop_offered = 0;
    end else if (!op_valid || taken) begin
      if (generator.ops.size() > 0 && driver_enable && $urandom_range(99) >= gap_percent) begin
        op_data <= generator.ops.pop_front();
        op_valid <= 1;
      end else begin
        op_valid <= 0;
      end
    end
  end

  // Beat checker
  always @(posedge clk) begin
    beat_t beat;
    longint accepted_at;
    longint op_accepted_at;
    if (lsu_valid === 1'b1 && head_first_valid < 0)
      head_first_valid = cycle;
    if (lsu_valid === 1'b1 && lsu_ready === 1'b1) begin
      beats_checked++;
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected beat tag %h store %b last %b", lsu_tag, lsu_store, lsu_last));
      end else begin
        beat = model.expected.pop_front();
        accepted_at = beat_accept.pop_front();
        op_accepted_at = beat_op_accept.pop_front();
        if (log_beats && !beat.store)
          beat_cycle_log.push_back(cycle);
        if (log_store_beats && beat.store)
          store_beat_log.push_back(cycle);
        if (beat.store)
          last_store_beat = cycle;
        if (race_active && beat.tag == RACE_TAG && beat.last)
          beat.data = race_beat(op_accepted_at);
        if (lsu_tag !== beat.tag || lsu_store !== beat.store || lsu_last !== beat.last)
          fail($sformatf("beat %0d: tag %h store %b last %b, expected tag %h store %b last %b",
                         beats_checked, lsu_tag, lsu_store, lsu_last, beat.tag, beat.store,
                         beat.last));
        for (int t = 0; t < 16; t++)
          if (lsu_data[32*t +: 32] !== beat.data[32*t +: 32]) begin
            fail($sformatf("beat %0d tag %h %s thread %0d: %h, expected %h", beats_checked,
                           beat.tag, beat.last ? "data" : "address", t, lsu_data[32*t +: 32],
                           beat.data[32*t +: 32]));
            break;
          end
        if (measure_latency && accepted_at >= 0)
          latency_log.push_back(int'(head_first_valid - 1 - accepted_at));
      end
      head_first_valid = -1;
    end
  end

  // The data beat of a racing store holds the old value or the new one, all threads alike.
  // Once the new one is seen the old one must not come back, and an operation accepted
  // after cfg_ack must read the new one.
  function automatic logic [511:0] race_beat(longint op_accepted_at);
    bit old_value = 1;
    bit new_value = 1;
    for (int t = 0; t < 16; t++) begin
      old_value &= (lsu_data[32*t +: 32] === race_old);
      new_value &= (lsu_data[32*t +: 32] === race_new);
    end
    if (new_value) begin
      race_seen_new = 1;
      race_new_count++;
      return {16{race_new}};
    end
    if (old_value) begin
      race_old_count++;
      if (race_seen_new)
        fail("uniform race: a store read the old value after one had read the new value");
      if (op_accepted_at > race_ack_cycle)
        fail("uniform race: a store accepted after cfg_ack read the old value");
      return {16{race_old}};
    end
    return {16{race_new}};
  endfunction

  // Load returns in arrival order
  always @(posedge clk)
    if (log_returns && lr_valid === 1'b1 && lr_ready === 1'b1)
      return_order.push_back(lr_tag);

  // Load-return port occupancy
  always @(posedge clk)
    if (lr_valid === 1'b1) begin
      lr_busy_cycles++;
      if (lr_ready !== 1'b1)
        lr_stall_cycles++;
    end

  // Waiting
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ops_sent(int timeout_cycles = 20000);
    int waited = 0;
    while ((generator.ops.size() > 0 || op_valid) && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles)
      fail($sformatf("operations not accepted after %0d cycles (%0d queued, op_ready %b)",
                     timeout_cycles, generator.ops.size(), op_ready));
  endtask

  // Everything sent, every beat out, every return taken, then a few silent cycles
  task automatic wait_quiet(int timeout_cycles = 20000);
    int waited = 0;
    int silent = 0;
    wait_ops_sent(timeout_cycles);
    while (silent < 30 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
      if (model.expected.size() > 0 || u_lsu.outstanding.size() > 0 || lr_valid || lsu_valid)
        silent = 0;
      else
        silent++;
    end
    if (waited >= timeout_cycles)
      fail($sformatf("not quiet after %0d cycles: %0d beats and %0d returns due, lsu_valid %b lr_valid %b lr_ready %b",
                     timeout_cycles, model.expected.size(), u_lsu.outstanding.size(),
                     lsu_valid, lr_valid, lr_ready));
  endtask

  // Register port host, driven a little after the cfg_clk edge
  task automatic cfg_tick();
    @(posedge cfg_clk);
    #0.3;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output int waited);
    rdata = 'x;
    waited = 0;
    cfg_tick();
    while (cfg_ack !== 1'b0 && waited < 200) begin
      cfg_tick();
      waited++;
    end
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      cfg_tick();
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    if (cfg_ack === 1'b1) begin
      rdata = cfg_rdata;
      cfg_ack_cycle = cycle;
      repeat (cfg_hold_ticks) begin
        cfg_tick();
        if (cfg_ack !== 1'b1)
          fail("cfg_ack fell while cfg_req was held");
      end
    end
    else
      fail($sformatf("no cfg_ack for %s of %h", write ? "write" : "read", address));
    cfg_req = 0;
    cfg_write = 0;
    while (cfg_ack !== 1'b0 && waited < 400) begin
      cfg_tick();
      waited++;
    end
  endtask

  task automatic cfg_write_word(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    int waited;
    cfg_access(1, address, value, unused, waited);
  endtask

  task automatic cfg_read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    int waited;
    cfg_access(0, address, 32'h0, value, waited);
    if (value !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  task automatic cfg_read(logic [11:0] address, output logic [31:0] value);
    int waited;
    cfg_access(0, address, 32'h0, value, waited);
  endtask

  task automatic write_uniform(int warp, int number, logic [31:0] value);
    cfg_write_word(12'(32*warp + number), value);
    model.write_uniform(warp, number, value);
    generator.uniform_ready[warp][number] = 1;
  endtask

  task automatic setup_uniforms(int first_warp, int last_warp, int count);
    for (int w = first_warp; w <= last_warp; w++)
      for (int u = 0; u < count; u++)
        write_uniform(w, u, generator.random_value());
  endtask

  task automatic check_status(int state, bit clamps, string what, int idle);
    logic [31:0] status;
    cfg_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'(state) || status[2] !== clamps || status[31:6] !== 0)
      fail($sformatf("%s: STATUS %h, expected state %0d clamps %b", what, status, state, clamps));
    if (idle >= 0 && status[5] !== idle[0])
      fail($sformatf("%s: STATUS %h, expected idle %0d", what, status, idle));
    if (status[3] !== pwr_rail_good || status[4] !== pwr_req)
      fail($sformatf("%s: STATUS %h does not show rail_good %b pwr_req %b", what, status,
                     pwr_rail_good, pwr_req));
  endtask

  task automatic check_issued(string what);
    cfg_read_expect(ADDR_ISSUED, 32'(issued_expected), {what, ": ISSUED"});
  endtask

  // Reset sequences
  task automatic wait_op_ready(int timeout_cycles, output int waited);
    waited = 0;
    while (op_ready !== 1'b1 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (op_ready !== 1'b1)
      fail($sformatf("op_ready did not rise within %0d cycles", timeout_cycles));
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
  endtask

  // Everything the design had in flight is lost, and its registers are undefined
  task automatic forget_state();
    generator.ops.delete();
    generator.clear_registers();
    model.clear_registers();
    model.expected.delete();
    beat_accept.delete();
    beat_op_accept.delete();
    head_first_valid = -1;
  endtask

  task automatic assert_rst_n(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 0;
    forget_state();
    issued_expected = 0;
    clocks(low_cycles);
    model.memory.copy_from(u_lsu.memory);
  endtask

  // Power handshake from the PMIC
  task automatic pmic_request_off(int timeout_cycles = 4000);
    int waited = 0;
    #(period_ns * 2.71);
    pwr_req = 1;
    while (pwr_ack !== 1'b1 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_ack !== 1'b1)
      fail("pwr_ack did not rise");
  endtask

  task automatic pmic_rail(bit good);
    #(period_ns * 3.13);
    pwr_rail_good = good;
  endtask

  task automatic pmic_release(int timeout_cycles = 200);
    int waited;
    bit acknowledged;
    #(period_ns * 1.61);
    acknowledged = (pwr_ack === 1'b1);
    pwr_req = 0;

    // pwr_ack stays 1 until ON, so through the 16 reset cycles of RESTORE at least
    clocks(16);
    if (acknowledged && pwr_ack !== 1'b1)
      fail("pwr_ack fell before the state was ON again");
    wait_op_ready(timeout_cycles, waited);
  endtask

  // Starts the bench from power-up
  task automatic power_up();
    int waited;
    clocks(2);

    // With scan_mode the reset pins reach the logic directly, so every port stays shut
    if (scan_bypass_check) begin
      #0.2;
      scan_mode = 1;
      repeat (3) begin
        @(posedge clk);
        if (op_ready !== 1'b0 || lr_ready !== 1'b0 || lsu_valid !== 1'b0 || cfg_ack !== 1'b0)
          fail("a port opened in reset with scan_mode 1");
      end
      #0.2;
      scan_mode = 0;
    end
    clocks(4);
    #0.71;
    cfg_rst_n = 1;
    release_rst_n();
    wait_op_ready(200, waited);
    if (waited < 19)
      fail($sformatf("op_ready rose %0d cycles after rst_n release, earlier than 20", waited));
    $display("op_ready rose %0d cycles after rst_n release", waited);
  endtask

  // Register port basics at a quiet time
  task automatic check_register_port();
    cfg_read_expect(ADDR_ID, ID_VALUE, "ID");
    cfg_read_expect(12'h900, 32'h0, "unused address");
    cfg_write_word(12'hA04, 32'hFFFF_FFFF);
    cfg_read_expect(12'hA04, 32'h0, "unused address after a write");
    cfg_write_word(ADDR_ID, 32'h1234_5678);
    cfg_read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_issued("register port");
  endtask

  // Ends a test: store every live register, wait for every beat, read the counters
  task automatic finish_test();
    generator.dump();
    wait_quiet();
    check_issued("end of test");
    errors += model.errors + u_lsu.errors + u_checker.errors;
    $display("operations %0d, beats %0d, loads %0d", accepted, beats_checked, u_lsu.loads_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic logic [31:0] normal_value();
    return {1'($urandom), 8'($urandom_range(150, 104)), 23'($urandom)};
  endfunction

  // Keeps the operation queue short so that new operations see the latest state
  task automatic send_soon(logic [95:0] op, int depth = 6);
    while (generator.ops.size() >= depth)
      @(posedge clk);
    generator.send(op);
  endtask

  // Random traffic over a range of warps, stopped or made safe by the test
  bit traffic_stop = 0;
  bit stream_stop = 0;
  bit traffic_safe = 0;

  task automatic random_traffic(int count, int first_warp, int last_warp, int last_percent,
                                int memory_percent);
    int warp;
    for (int k = 0; k < count && !traffic_stop; k++) begin
      warp = $urandom_range(last_warp, first_warp);
      while (generator.ops.size() >= 6 && !traffic_stop)
        @(posedge clk);
      if (traffic_stop)
        break;
      if (traffic_safe) begin
        generator.send(generator.safe_op(warp));
      end else begin
        if (generator.live_count(warp) < 4)
          generator.fill(warp, 4);
        generator.send(generator.random_op(warp, last_percent, memory_percent));
      end
    end
  endtask

  // Known results that the model must reproduce
  task automatic check_model();
    logic [31:0] cases[$] = '{
      fp_add(32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000,
      fp_add(32'h3F80_0001, 32'h3380_0000), 32'h3F80_0002,
      fp_mul(32'h0080_0000, 32'h3F7F_FFFF), 32'h0000_0000,
      fp_mul(32'h8080_0001, 32'h3F7F_FFFF), 32'h8080_0000,
      fp_mul(32'h8000_0000, 32'h3F80_0000), 32'h8000_0000,
      fp_add(32'h0000_0000, 32'h8000_0000), 32'h0000_0000,
      fp_add(32'h8000_0000, 32'h8000_0000), 32'h8000_0000,
      fp_add(32'h7F80_0000, 32'hFF80_0000), CANONICAL_NAN,
      fp_mul(32'h0000_0000, 32'h7F80_0000), CANONICAL_NAN,
      fp_mul(32'h7F7F_FFFF, 32'h4000_0000), 32'h7F80_0000,
      fp_fma(32'hFFC1_2345, 32'h3F80_0000, 32'h0000_0000), CANONICAL_NAN,
      fp_mul(32'h807F_FFFF, 32'h7F00_0000), 32'h8000_0000,
      fp_fma(32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002), 32'h2880_0000,
      fp_fma(32'h4040_0000, 32'h3EAA_AAAB, 32'hBF80_0000), 32'h3300_0000};
    for (int k = 0; k < cases.size(); k += 2)
      if (cases[k] !== cases[k+1])
        fail($sformatf("model case %0d gives %h, expected %h", k / 2, cases[k], cases[k+1]));
  endtask

  // Boundary cases through registers: MOV each operand in, then one arithmetic operation
  task automatic send_case(int warp, logic [3:0] opcode, logic [31:0] a, logic [31:0] b,
                           logic [31:0] c, int dest);
    generator.send(make_op(OP_MOV, warp, 40, immediate_source(), 9'd0, 9'd0, a));
    generator.send(make_op(OP_MOV, warp, 41, immediate_source(), 9'd0, 9'd0, b));
    generator.send(make_op(OP_MOV, warp, 42, immediate_source(), 9'd0, 9'd0, c));
    generator.send(make_op(opcode, warp, dest, bank_source(40, 1), bank_source(41, 1),
                           bank_source(42, 1), 32'h0));
  endtask

  // A chain of dependent FMAs in one warp must be accepted once every 7 cycles
  task automatic test_chain();
    int warp = 5;
    int intervals[$];
    string text = "";
    wait_quiet();
    generator.send(make_op(OP_MOV, warp, 0, immediate_source(), 9'd0, 9'd0, 32'h3FC0_0000));
    wait_quiet();
    accept_log.delete();
    log_accepts = 1;
    for (int k = 0; k < 14; k++)
      generator.send(make_op(OP_FMA, warp, (k + 1) % 2, bank_source(k % 2, 1),
                             immediate_source(), immediate_source(), 32'h3F80_1000));
    wait_ops_sent();
    log_accepts = 0;
    for (int k = 1; k < accept_log.size(); k++) begin
      intervals.push_back(int'(accept_log[k] - accept_log[k-1]));
      text = $sformatf("%s %0d", text, intervals[k-1]);
    end
    $display("dependent chain: cycles between acceptances%s", text);
    for (int k = 4; k < intervals.size(); k++)
      if (intervals[k] != 6) begin
        fail($sformatf("dependent chain: operation %0d accepted %0d cycles after its producer, expected 6",
                       k + 1, intervals[k]));
        break;
      end
  endtask

  // A freed buffer entry must never match again. Each case frees the entry of a register
  // and then gives the register a new value that only the bank or a newer entry holds.
  task automatic test_buffer_release();
    int warp = 7;

    // Empty the buffer: eight results replace every entry and their last reads free them
    wait_quiet();
    for (int r = 0; r < 8; r++)
      generator.send(make_op(OP_MOV, warp, r, immediate_source(), 9'd0, 9'd0,
                             32'h4100_0000 + r));
    for (int r = 0; r < 8; r++)
      generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(r, 1), 9'd0,
                             32'h5200 + r));
    wait_quiet();

    // Freed by a last read, then loaded. A dispatch takes the lowest free entry, so with
    // k results ahead of it r8 sits in entry k, and every entry is tried.
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < k; r++)
        generator.send(make_op(OP_MOV, warp, 20 + r, immediate_source(), 9'd0, 9'd0,
                               32'h4300_0000 + r));
      generator.send(make_op(OP_MOV, warp, 8, immediate_source(), 9'd0, 9'd0,
                             32'h4000_0000 + k));
      generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(8, 1), 9'd0,
                             32'h5210));
      generator.send(make_op(OP_LOAD, warp, 8, immediate_source(), 9'd0, 9'd0, 32'h5300 + k));
      generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(8, 1), 9'd0,
                             32'h5211));
      for (int r = 0; r < k; r++)
        generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(20 + r, 1),
                               9'd0, 32'h5230 + r));
      wait_quiet();
    end

    // Written back early with one entry free (seven results), then loaded
    for (int r = 9; r < 16; r++)
      generator.send(make_op(OP_MOV, warp, r, immediate_source(), 9'd0, 9'd0,
                             32'h4200_0000 + r));
    wait_quiet();
    generator.send(make_op(OP_LOAD, warp, 9, immediate_source(), 9'd0, 9'd0, 32'h5301));
    generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(9, 1), 9'd0,
                           32'h5212));
    for (int r = 10; r < 16; r++)
      generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(r, 1), 9'd0,
                             32'h5220 + r));
    wait_quiet();

    // Dropped by a newer result for the same register
    generator.send(make_op(OP_MOV, warp, 16, immediate_source(), 9'd0, 9'd0, 32'h4000_0000));
    generator.send(make_op(OP_MOV, warp, 16, immediate_source(), 9'd0, 9'd0, 32'h3F80_0000));
    generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(16, 1), 9'd0,
                           32'h5213));
    wait_quiet();
  endtask

  task automatic test_directed();
    int warp;
    check_model();
    check_register_port();
    setup_uniforms(0, 3, 8);
    cfg_write_word(ADDR_ISSUED, 32'h0000_1000);
    issued_expected = 32'h1000;
    check_issued("after an ISSUED write");

    // Special values, per thread, from the load-store unit
    for (int w = 0; w < 4; w++)
      for (int r = 0; r < 24; r++)
        generator.send(make_op(OP_LOAD, w, r, immediate_source(), 9'd0, 9'd0,
                               32'h100 + 24*w + r));
    wait_ops_sent();

    // Every opcode, every source kind
    gap_percent = 10;
    for (int k = 0; k < 400; k++)
      send_soon(generator.random_op(k % 4, 20, 12));
    for (int k = 0; k < 16; k++)
      send_soon(make_op(4'(k), k % 4, 50 + k % 4, {1'b1, KIND_RESERVED, 6'd9},
                        uniform_source(k % 8), immediate_source(), generator.random_value()));
    send_soon(make_op(OP_LOAD, 1, 44, bank_source(generator.pick_live(1)), 9'd0, 9'd0, 32'h0));
    send_soon(make_op(OP_STORE, 1, 45, uniform_source(3), {1'b1, KIND_UNIFORM, 6'd36}, 9'd0,
                      32'h0));
    send_soon(make_op(OP_STORE, 1, 46, immediate_source(), immediate_source(), 9'd0,
                      32'h0000_0100));
    wait_quiet();
    gap_percent = 0;

    // Rounding, ties, flushing, signed zeros, NaN and infinity
    warp = 6;
    send_case(warp, OP_ADD, 32'h3F80_0000, 32'h0, 32'h3380_0000, 0);
    send_case(warp, OP_ADD, 32'h3F80_0001, 32'h0, 32'h3380_0000, 1);
    send_case(warp, OP_ADD, 32'h3F80_0000, 32'h0, 32'hB380_0000, 2);
    send_case(warp, OP_MUL, 32'h0080_0000, 32'h3F7F_FFFF, 32'h0, 3);
    send_case(warp, OP_MUL, 32'h8080_0001, 32'h3F7F_FFFF, 32'h0, 4);
    send_case(warp, OP_MUL, 32'h8000_0000, 32'h3F80_0000, 32'h0, 5);
    send_case(warp, OP_ADD, 32'h0000_0000, 32'h0, 32'h8000_0000, 6);
    send_case(warp, OP_ADD, 32'h8000_0000, 32'h0, 32'h8000_0000, 7);
    send_case(warp, OP_ADD, 32'h7F80_0000, 32'h0, 32'hFF80_0000, 8);
    send_case(warp, OP_MUL, 32'h0000_0000, 32'h7F80_0000, 32'h0, 9);
    send_case(warp, OP_MUL, 32'h7F7F_FFFF, 32'h4000_0000, 32'h0, 10);
    send_case(warp, OP_FMA, 32'hFFC1_2345, 32'h3F80_0000, 32'h0, 11);
    send_case(warp, OP_MUL, 32'h807F_FFFF, 32'h7F00_0000, 32'h0, 12);
    send_case(warp, OP_FMA, 32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002, 13);
    send_case(warp, OP_FMA, 32'h4040_0000, 32'h3EAA_AAAB, 32'hBF80_0000, 14);
    send_case(warp, OP_FMA, 32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 15);
    send_case(warp, OP_FMA, 32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 16);
    send_case(warp, OP_FMA, 32'h0000_0001, 32'h7F7F_FFFF, 32'h8000_0000, 17);
    send_case(warp, OP_FMA, 32'h2000_0000, 32'h1FFF_FFFF, 32'h0000_0000, 18);
    send_case(warp, OP_FMA, 32'h7F7F_FFFF, 32'h3F80_0000, 32'h7F7F_FFFF, 19);
    send_case(warp, OP_FMA, 32'h7F7F_FFFF, 32'hBF80_0000, 32'h7F7F_FFFF, 20);
    send_case(warp, OP_MOV, 32'h7F80_0001, 32'h0, 32'h0, 21);
    send_case(warp, OP_MOV, 32'h807F_FFFF, 32'h0, 32'h0, 22);

    // Products exactly halfway between two floats, pushed off the tie by an addend far
    // below them, which only the sticky bit carries. The addends of 2^-121 and 2^-120 lie
    // far enough below to catch an alignment shift taken modulo 128.
    send_case(warp, OP_FMA, 32'h3FC0_0000, 32'h3F80_0001, 32'h8300_0000, 23);
    send_case(warp, OP_FMA, 32'h3FC0_0000, 32'h3F80_0003, 32'h0380_0000, 24);
    send_case(warp, OP_FMA, 32'hBFC0_0000, 32'h3F80_0001, 32'h0D80_0000, 25);
    wait_quiet();

    // The rounding error of a product, a * b - round(a * b), shows every low product bit
    for (int k = 0; k < 48; k++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = normal_value();
      b = normal_value();
      generator.send(make_op(OP_MOV, warp, 40, immediate_source(), 9'd0, 9'd0, a));
      generator.send(make_op(OP_MOV, warp, 41, immediate_source(), 9'd0, 9'd0, b));
      generator.send(make_op(OP_MUL, warp, 42, bank_source(40, 1), bank_source(41), 9'd0,
                             32'h0));
      generator.send(make_op(OP_FMA, warp, 26 + k % 8, immediate_source(), bank_source(41, 1),
                             bank_source(42, 1), {~a[31], a[30:0]}));
    end

    // Bank conflicts: r1, r5, r9 of warp 0 share bank 1, r2 and r6 share bank 2
    for (int r = 1; r < 10; r++)
      generator.send(make_op(OP_LOAD, 0, r, immediate_source(), 9'd0, 9'd0, 32'h180 + r));
    generator.send(make_op(OP_FMA, 0, 20, bank_source(1), bank_source(5), bank_source(9),
                           32'h0));
    generator.send(make_op(OP_FMA, 0, 21, bank_source(2), bank_source(6), bank_source(3),
                           32'h0));
    generator.send(make_op(OP_FMA, 0, 24, bank_source(1), bank_source(3), bank_source(5),
                           32'h0));
    generator.send(make_op(OP_FMA, 0, 25, bank_source(2, 1), bank_source(6, 1),
                           bank_source(9, 1), 32'h0));

    // Buffer hits with and without the last-read mark
    generator.send(make_op(OP_FMA, 0, 22, bank_source(20), uniform_source(0),
                           immediate_source(), 32'h3F00_0000));
    generator.send(make_op(OP_FMA, 0, 23, bank_source(20, 1), bank_source(21),
                           bank_source(22, 1), 32'h0));
    generator.send(make_op(OP_MOV, 0, 26, bank_source(23), 9'd0, 9'd0, 32'h0));
    generator.send(make_op(OP_ADD, 0, 27, bank_source(23), 9'd0, bank_source(23, 1), 32'h0));
    generator.send(make_op(OP_FMA, 0, 21, bank_source(21, 1), immediate_source(),
                           bank_source(27), 32'h4000_0000));
    generator.send(make_op(OP_STORE, 0, 28, immediate_source(), bank_source(21), 9'd0,
                           32'h0000_4444));
    generator.send(make_op(OP_LOAD, 0, 29, immediate_source(), 9'd0, 9'd0, 32'h0000_4444));
    generator.send(make_op(OP_FMA, 0, 30, bank_source(29, 1), bank_source(21, 1),
                           bank_source(26, 1), 32'h0));
    wait_quiet();

    test_buffer_release();

    // ISSUED wraps during the chain
    cfg_write_word(ADDR_ISSUED, 32'hFFFF_FFFC);
    issued_expected = 32'hFFFF_FFFC;
    check_issued("before the wrap");
    test_chain();
    finish_test();
  endtask

  task automatic test_random();
    random_mix();
    finish_test();
  endtask

  // The partitions' scan chains are stitched in their own layout, so each partition drives
  // 0 on its four chain tails in its RTL, and in the netlist simulations of the top, which
  // use that RTL. With scan_mode at 1 the clamps are forced open and scan_out[15:0] must
  // show those tails. The top's own chains 16 and 17 exist only in its final netlist and
  // are left to the scan shift simulation.
  task automatic test_scan();
    fork
      random_mix();
      begin
        int cycles = 0;
        int mismatches = 0;
        longint accepted_before;
        while (accepted < 300)
          @(posedge clk);
        accepted_before = accepted;
        #(period_ns * 0.3);
        scan_mode = 1;
        repeat (1500) begin
          @(posedge clk);
          cycles++;
          if (scan_out[15:0] !== 16'h0000) begin
            if (mismatches == 0)
              fail($sformatf("scan_mode 1: scan_out[15:0] %h, expected the partitions' tails 0000",
                             scan_out[15:0]));
            mismatches++;
          end
        end
        #(period_ns * 0.3);
        scan_mode = 0;
        $display("scan_mode 1 for %0d cycles, %0d with a wrong scan_out, while %0d operations were accepted",
                 cycles, mismatches, accepted - accepted_before);
        if (accepted - accepted_before < 500)
          fail("scan_mode 1: too little traffic in the window");
      end
    join
    finish_test();
  endtask

  task automatic random_mix();
    setup_uniforms(0, 15, 2);
    u_lsu.ready_percent = 60;
    u_lsu.delay_min = 1;
    u_lsu.delay_max = 40;
    u_lsu.return_percent = 70;
    gap_percent = 25;
    for (int w = 0; w < 16; w++)
      generator.fill(w, 8);
    fork
      random_traffic(4000, 0, 15, 25, 20);
      begin
        for (int k = 0; k < 6; k++) begin
          clocks(200);
          cfg_read_expect(ADDR_ID, ID_VALUE, "ID during traffic");
          write_uniform($urandom_range(15), 2 + k, generator.random_value());
        end
      end
    join
  endtask

  // Uncorrelated banks: eight warps in turn, three random bank sources each
  task automatic test_banks();
    int warp;
    int dest;
    longint start_cycle;
    longint start_accepted;
    logic [8:0] sources[3];
    for (int w = 0; w < 8; w++)
      for (int r = 0; r < 16; r++)
        generator.send(make_op(OP_LOAD, w, r, immediate_source(), 9'd0, 9'd0, 32'h200 + r));
    wait_quiet();
    start_cycle = cycle;
    start_accepted = accepted;
    for (int k = 0; k < 1600; k++) begin
      warp = k % 8;
      if (k == 100) begin
        start_cycle = cycle;
        start_accepted = accepted;
      end
      foreach (sources[s])
        sources[s] = bank_source(generator.pick_live(warp),
                                 generator.live_count(warp) > 10 && $urandom_range(99) < 30);
      dest = $urandom_range(23);
      send_soon(generator.tidy_last(make_op(OP_FMA, warp, dest, sources[0], sources[1],
                                            sources[2], 32'h0)), 4);
    end
    wait_ops_sent();
    $display("FIGURE banks_ipc %0.3f",
             real'(accepted - start_accepted) / real'(cycle - start_cycle));
    finish_test();
  endtask

  // Many loads outstanding, then their returns back to back
  task automatic test_lr_stream();
    int count = 0;
    u_lsu.hold_returns = 1;
    u_lsu.delay_min = 0;
    u_lsu.delay_max = 0;
    for (int w = 0; w < 16; w++)
      for (int r = 0; r < 4; r++) begin
        generator.send(make_op(OP_LOAD, w, 5*r + w % 3, immediate_source(), 9'd0, 9'd0,
                               32'h7000 + 4*w + r));
        count++;
      end
    wait_ops_sent();
    while (u_lsu.loads_taken < count)
      @(posedge clk);
    clocks(20);
    lr_busy_cycles = 0;
    lr_stall_cycles = 0;
    u_lsu.hold_returns = 0;
    while (u_lsu.outstanding.size() > 0 || lr_valid)
      @(posedge clk);
    $display("load returns: %0d cycles with lr_valid, %0d of them with lr_ready 0",
             lr_busy_cycles, lr_stall_cycles);
    if (lr_stall_cycles != 0 || lr_busy_cycles != count)
      fail($sformatf("return stream: %0d returns took %0d cycles", count, lr_busy_cycles));
    wait_quiet();
    test_lr_backlog();
    finish_test();
  endtask

  // Reads keep bank 0 busy, so returns to bank 0 wait in the partitions and back up into
  // the load-return buffer. When the reads stop the buffer drains in arrival order, which
  // shows in how soon each register can be read.
  task automatic test_lr_backlog();
    int count = 0;
    int number;
    int first_ready;
    int last_ready;
    int accepted_returns;
    longint stop_cycle;
    logic [9:0] tag;

    // Read sources of warp 0, both in bank 0
    generator.send(make_op(OP_LOAD, 0, 32, immediate_source(), 9'd0, 9'd0, 32'h7400));
    generator.send(make_op(OP_LOAD, 0, 36, immediate_source(), 9'd0, 9'd0, 32'h7401));
    wait_quiet();

    // Loads to bank 0 of warps 1 to 15, returned back to back when released
    u_lsu.hold_returns = 1;
    for (int w = 1; w < 16; w++)
      for (int j = 0; j < 3; j++) begin
        number = 40 + (4 - w % 4) % 4 + 4 * j;
        generator.send(make_op(OP_LOAD, w, number, immediate_source(), 9'd0, 9'd0,
                               32'h7500 + 4 * w + j));
        count++;
      end
    wait_ops_sent();
    while (u_lsu.outstanding.size() < count)
      @(posedge clk);

    stream_stop = 0;
    fork
      while (!stream_stop)
        send_soon(make_op(OP_STORE, 0, 0, bank_source(32), bank_source(36), 9'd0, 32'h0));
    join_none
    clocks(30);
    return_order.delete();
    log_returns = 1;
    u_lsu.hold_returns = 0;
    clocks(3 * count);
    accepted_returns = return_order.size();
    $display("return backlog: %0d of %0d returns accepted while bank 0 was busy",
             accepted_returns, count);
    if (accepted_returns < count)
      fail($sformatf("return backlog: only %0d of %0d returns accepted while the partitions were blocked",
                     accepted_returns, count));
    stream_stop = 1;
    wait_ops_sent();

    // Every returned register is sent out as the address of a load, in arrival order
    beat_cycle_log.delete();
    log_beats = 1;
    log_returns = 0;
    foreach (return_order[k]) begin
      tag = return_order[k];
      generator.send(make_op(OP_LOAD, tag[9:6], tag[5:0], bank_source(tag[5:0], 1), 9'd0,
                             9'd0, 32'h0));
    end
    wait_quiet();
    log_beats = 0;

    // The last store beat marks the end of the reads
    stop_cycle = last_store_beat;
    if (beat_cycle_log.size() != count) begin
      fail($sformatf("return backlog: %0d beats for %0d loads", beat_cycle_log.size(), count));
    end else begin
      first_ready = int'(beat_cycle_log[0] - stop_cycle);
      last_ready = int'(beat_cycle_log[count - 1] - stop_cycle);
      $display("return backlog: first register read %0d cycles after the reads stopped, last %0d",
               first_ready, last_ready);
      if (first_ready > count / 2)
        fail("return backlog: the first return was not written ahead of the later ones");
    end
  endtask

  // Three even uniform sources in every operation and a register-port write among them.
  // The stores take their address from an even uniform register too, so that every
  // operation reads the even SRAM.
  task automatic test_uniform();
    int waited;
    int warp;
    int dest;
    logic [31:0] unused;
    logic [31:0] value;
    logic [8:0] source_c;
    setup_uniforms(0, 3, 6);
    fork
      begin
        for (int k = 0; k < 1200; k++) begin
          warp = (k / 2) % 4;
          dest = 10 + (k / 8) % 8;
          source_c = uniform_source(4);
          if (warp == 2 && generator.uniform_ready[2][20])
            source_c = uniform_source(20);
          if (warp == 3 && generator.uniform_ready[3][21])
            source_c = uniform_source(21);
          if (k % 2 == 0)
            send_soon(make_op(OP_FMA, warp, dest, uniform_source(0), uniform_source(2),
                              source_c, 32'h0), 4);
          else
            send_soon(make_op(OP_STORE, warp, 0, uniform_source(4), bank_source(dest, 1),
                              9'd0, 32'h0), 4);
        end
      end
      begin
        while (accepted < 200)
          @(posedge clk);
        value = generator.random_value();
        cfg_access(1, 12'(32*2 + 20), value, unused, waited);
        $display("uniform write during uniform reads acknowledged after %0d cfg_clk cycles",
                 waited);
        if (waited > 30)
          fail($sformatf("uniform write took %0d cfg_clk cycles", waited));
        model.write_uniform(2, 20, value);
        generator.uniform_ready[2][20] = 1;
        clocks(50);
        write_uniform(3, 21, generator.random_value());
      end
    join
    wait_quiet();
    test_uniform_race();
    finish_test();
  endtask

  // A register-port write to u3 of warp 1 while every operation reads it
  task automatic test_uniform_race();
    logic [31:0] unused;
    int waited;
    race_old = model.uniform[1][3];
    do
      race_new = generator.random_value();
    while (race_new == race_old);
    race_seen_new = 0;
    race_ack_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    race_active = 1;
    stream_stop = 0;
    fork
      for (int k = 0; !stream_stop; k++)
        send_soon(make_op(OP_STORE, 1, RACE_TAG[5:0], immediate_source(), uniform_source(3),
                          9'd0, 32'h6A00 + k % 256), 4);
      begin
        clocks(40);
        cfg_access(1, 12'(32*1 + 3), race_new, unused, waited);
        race_ack_cycle = cfg_ack_cycle;
        clocks(40);
        stream_stop = 1;
      end
    join
    wait_quiet();
    race_active = 0;
    $display("uniform race: %0d stores read the old value, %0d the new one", race_old_count,
             race_new_count);
    if (race_old_count == 0 || race_new_count == 0)
      fail("uniform race: the write did not fall among the reads");
    model.write_uniform(1, 3, race_new);
    model.memory.copy_from(u_lsu.memory);
    cfg_read_expect(12'(32*1 + 3), race_new, "uniform after the race");
  endtask

  // rst_n alone in mid-traffic and while OFF
  task automatic test_reset_clk();
    int waited;
    int cfg_waited;
    bit cfg_done = 0;
    logic [31:0] value;
    logic [31:0] unused;
    setup_uniforms(0, 3, 4);
    u_lsu.delay_min = 5;
    u_lsu.delay_max = 30;
    gap_percent = 10;
    fork
      random_traffic(100000, 0, 3, 20, 25);
    join_none
    while (accepted < 150 || u_lsu.outstanding.size() == 0)
      @(posedge clk);

    // A uniform write under way when rst_n falls completes after the reset
    value = generator.random_value();
    fork
      begin
        cfg_access(1, 12'(32*1 + 10), value, unused, cfg_waited);
        cfg_done = 1;
      end
    join_none
    repeat (2) @(posedge cfg_clk);
    traffic_stop = 1;
    assert_rst_n(9);
    generator.send(generator.safe_op(0));
    release_rst_n();
    wait_op_ready(200, waited);
    $display("op_ready rose %0d cycles after rst_n release in mid-traffic", waited);
    if (waited < 19)
      fail($sformatf("op_ready rose %0d cycles after rst_n release", waited));
    while (!cfg_done)
      @(posedge clk);
    model.write_uniform(1, 10, value);
    generator.uniform_ready[1][10] = 1;
    cfg_read_expect(12'(32*1 + 10), value, "uniform write across rst_n");
    wait_quiet();
    check_issued("after rst_n");

    // Traffic again, then rst_n while OFF with the rail removed
    traffic_stop = 0;
    random_traffic(300, 0, 3, 20, 25);
    wait_quiet();
    pmic_request_off();
    pmic_rail(0);
    clocks(20);
    assert_rst_n(7);
    generator.send(generator.safe_op(1));
    release_rst_n();
    cfg_done = 0;
    fork
      begin
        cfg_read_expect(12'(32*1 + 10), value, "register port in the first cycle after rst_n");
        cfg_done = 1;
      end
    join_none
    clocks(80);
    if (op_ready !== 1'b0)
      fail("op_ready rose while the rail was off");
    if (pwr_ack !== 1'b1)
      fail("pwr_ack not 1 in OFF after rst_n with pwr_req 1");
    while (!cfg_done)
      @(posedge clk);
    check_status(STATE_OFF, 1, "OFF after rst_n", 1);
    pmic_rail(1);
    clocks(10);
    pmic_release();
    wait_ops_sent();
    random_traffic(300, 0, 3, 20, 25);
    wait_quiet();
    check_issued("after rst_n in OFF");
    finish_test();
  endtask

  // Starts a register-port write and cuts it with cfg_rst_n
  task automatic cut_write(logic [11:0] address, logic [31:0] value, int edges, real delay_ns,
                           int low_edges);
    cfg_tick();
    cfg_req = 1;
    cfg_write = 1;
    cfg_addr = address;
    cfg_wdata = value;
    repeat (edges) @(posedge cfg_clk);
    #(delay_ns);
    cfg_rst_n = 0;
    cfg_req = 0;
    repeat (low_edges) @(posedge cfg_clk);
    #0.9;
    cfg_rst_n = 1;
  endtask

  // An ID read held from the moment cfg_rst_n rises. Edges are counted from the first
  // cfg_clk edge after the release: the port takes the request at edge 3 and cfg_ack
  // is 1 after edge 6.
  task automatic cfg_release_read(real delay_ns);
    int edges = 0;
    cfg_tick();
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #(delay_ns);
    cfg_req = 1;
    cfg_write = 0;
    cfg_addr = ADDR_ID;
    cfg_rst_n = 1;
    do begin
      cfg_tick();
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    $display("read held from the release of cfg_rst_n acknowledged after edge %0d", edges);
    if (edges != 6)
      fail($sformatf("read held from the release of cfg_rst_n: cfg_ack after edge %0d, expected 6",
                     edges));
    if (cfg_rdata !== ID_VALUE)
      fail($sformatf("read held from the release of cfg_rst_n: %h, expected %h", cfg_rdata,
                     ID_VALUE));
    cfg_req = 0;
    wait (cfg_ack === 1'b0);
  endtask

  // cfg_rst_n alone in mid-access and in mid-traffic
  task automatic test_reset_cfg();
    logic [31:0] value;
    cfg_hold_ticks = 2;
    setup_uniforms(0, 3, 6);
    cfg_hold_ticks = 0;

    // Mid-access: the write may be lost, so it is repeated in the first cycle after
    value = generator.random_value();
    cut_write(12'(32*0 + 12), value, 3, 1.3, 3);
    write_uniform(0, 12, value);
    cfg_read_expect(12'(32*0 + 12), value, "uniform write repeated after cfg_rst_n");

    // A uniform write cut by cfg_rst_n while it waits for an SRAM that every operation
    // reads. The phase of cfg_clk against clk moves the cut, so several are tried.
    stream_stop = 0;
    fork
      for (int k = 0; !stream_stop; k++)
        send_soon(make_op(OP_FMA, 0, 16 + k % 8, uniform_source(0), uniform_source(2),
                          uniform_source(4), 32'h0), 4);
      begin
        clocks(20);
        for (int attempt = 0; attempt < 6; attempt++) begin
          value = generator.random_value();
          cut_write(12'(32*1 + 6), value, 1, 0.4 + 0.7 * attempt, 2);
          repeat (2) cfg_tick();
          write_uniform(1, 6, value);
          cfg_read_expect(12'(32*1 + 6), value, "uniform write repeated after a cut in its wait");
        end
        stream_stop = 1;
      end
    join
    wait_quiet();

    // Mid-traffic: the clk domain keeps running
    fork
      random_traffic(1200, 0, 3, 20, 20);
      begin
        clocks(300);
        fork
          cfg_read_expect(ADDR_ID, ID_VALUE, "ID read cut by cfg_rst_n");
        join_none
        repeat (4) @(posedge cfg_clk);
        #2.1;
        cfg_rst_n = 0;
        cfg_req = 0;
        disable fork;
        repeat (2) @(posedge cfg_clk);
        #1.7;
        cfg_rst_n = 1;
        cfg_read_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after cfg_rst_n");
        write_uniform(2, 13, generator.random_value());
        cfg_read_expect(12'(32*2 + 13), model.uniform[2][13], "uniform after cfg_rst_n");
      end
    join

    // The release seen from a request that waits for it, at several phases of clk
    for (int attempt = 0; attempt < 5; attempt++)
      cfg_release_read(0.4 + 0.9 * attempt);
    finish_test();
  endtask

  // Power cycles under traffic
  task automatic test_power();
    int waited;
    setup_uniforms(0, 3, 4);
    check_status(STATE_ON, 0, "ON after power-up", 1);
    u_lsu.delay_min = 5;
    u_lsu.delay_max = 25;
    fork
      random_traffic(100000, 0, 3, 20, 25);
    join_none

    // DRAIN with returns held, then pwr_req falls and the design goes back to ON
    while (accepted < 200)
      @(posedge clk);
    // With returns held, the traffic can stop behind the first outstanding load, so a
    // second one is waited for only a while
    u_lsu.hold_returns = 1;
    while (u_lsu.outstanding.size() < 1)
      @(posedge clk);
    for (int i = 0; i < 50 && u_lsu.outstanding.size() < 2; i++)
      @(posedge clk);
    #(period_ns * 0.41);
    pwr_req = 1;
    clocks(40);
    if (op_ready !== 1'b0)
      fail("op_ready still 1 in DRAIN");
    check_status(STATE_DRAIN, 0, "DRAIN with loads outstanding", 0);
    #(period_ns * 0.53);
    pwr_req = 0;
    clocks(4);
    check_status(STATE_ON, 0, "ON after pwr_req fell in DRAIN", -1);
    if (pwr_ack !== 1'b0)
      fail("pwr_ack rose although the design never reached OFF");
    // The operation at T1 may wait for a held load, so the returns go first
    u_lsu.hold_returns = 0;
    wait_op_ready(100, waited);

    // Full cycle: only operations without bank sources are in the queue when op_ready falls
    while (accepted < 600)
      @(posedge clk);
    traffic_safe = 1;
    clocks(30);
    pmic_request_off();
    if (model.expected.size() != 0 || u_lsu.outstanding.size() != 0)
      fail($sformatf("OFF with %0d beats and %0d loads still due", model.expected.size(),
                     u_lsu.outstanding.size()));
    generator.clear_registers();
    model.clear_registers();
    check_status(STATE_OFF, 1, "OFF", 1);
    pmic_rail(0);
    clocks(40);
    check_status(STATE_OFF, 1, "OFF with the rail removed", 1);
    pmic_rail(1);
    clocks(20);
    pmic_release();
    check_status(STATE_ON, 0, "ON after the power cycle", -1);
    traffic_safe = 0;
    while (accepted < 1000)
      @(posedge clk);

    // The rail falls during RESTORE
    traffic_stop = 1;
    wait_quiet();
    pmic_request_off();
    forget_state();
    pmic_rail(0);
    clocks(30);
    pmic_rail(1);
    clocks(10);
    #(period_ns * 0.3);
    pwr_req = 0;
    clocks(8);
    #(period_ns * 0.6);
    pwr_rail_good = 0;
    clocks(60);
    if (op_ready !== 1'b0)
      fail("op_ready rose although the rail fell during RESTORE");
    check_status(STATE_OFF, 1, "OFF after the rail fell in RESTORE", 1);
    pmic_rail(1);
    wait_op_ready(200, waited);
    check_status(STATE_ON, 0, "ON after the second RESTORE", 1);

    // Registers are rewritten before use
    traffic_stop = 0;
    random_traffic(400, 0, 3, 20, 25);
    wait_quiet();

    // The rail falls in ON under traffic
    u_lsu.delay_min = 5;
    u_lsu.delay_max = 25;
    fork
      random_traffic(100000, 0, 3, 20, 25);
    join_none
    clocks(150);
    rail_lost(0, "ON");
    check_status(STATE_OFF, 1, "OFF after the rail fell in ON", 1);
    if (pwr_ack !== 1'b0)
      fail("pwr_ack rose without pwr_req after the rail fell in ON");
    pmic_rail(1);
    wait_op_ready(200, waited);
    check_status(STATE_ON, 0, "ON after the rail came back", -1);
    traffic_stop = 0;
    random_traffic(300, 0, 3, 20, 25);
    wait_quiet();

    // The rail falls in DRAIN, with loads held
    fork
      random_traffic(100000, 0, 3, 20, 25);
    join_none
    while (u_lsu.outstanding.size() < 2)
      @(posedge clk);
    u_lsu.hold_returns = 1;
    #(period_ns * 0.41);
    pwr_req = 1;
    clocks(30);
    check_status(STATE_DRAIN, 0, "DRAIN before the rail fell", 0);
    rail_lost(1, "DRAIN");
    u_lsu.hold_returns = 0;
    clocks(20);
    if (pwr_ack !== 1'b1)
      fail("pwr_ack not 1 in OFF after the rail fell in DRAIN with pwr_req 1");
    check_status(STATE_OFF, 1, "OFF after the rail fell in DRAIN", 1);
    pmic_rail(1);
    clocks(30);
    check_status(STATE_OFF, 1, "OFF with the rail back and pwr_req 1", 1);
    pmic_release();
    check_status(STATE_ON, 0, "ON after the rail fell in DRAIN", -1);
    traffic_stop = 0;
    random_traffic(300, 0, 3, 20, 25);
    finish_test();
  endtask

  // The rail falls without warning. The ports must close within the synchronizer delay
  // and the clamps in the next cycle, and everything in flight is lost, operations that
  // were accepted but not issued included, so ISSUED is set again afterwards.
  task automatic rail_lost(bit expect_ack, string what);
    int edges = 0;
    traffic_stop = 1;
    #(period_ns * 0.37);
    pwr_rail_good = 0;
    #(period_ns * 0.1);
    while ((op_ready !== 1'b0 || lr_ready !== 1'b0 || lsu_valid !== 1'b0) && edges < 20) begin
      @(posedge clk);
      #(period_ns * 0.1);
      edges++;
    end
    $display("rail fell in %s: ports closed after %0d edges", what, edges);
    if (edges > 3)
      fail($sformatf("rail fell in %s: ports still open after %0d edges", what, edges));
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      if (op_ready !== 1'b0 || lr_ready !== 1'b0 || lsu_valid !== 1'b0)
        fail($sformatf("rail fell in %s: a port reopened while the rail was off", what));
    end
    drop_offered = 1;
    u_lsu.drop_all = 1;
    forget_state();
    clocks(2);
    model.memory.copy_from(u_lsu.memory);
    cfg_write_word(ADDR_ISSUED, 32'hFFFF_FFF0);
    issued_expected = 32'hFFFF_FFF0;
    check_issued({"after the rail fell in ", what});
    if (expect_ack !== pwr_ack)
      fail($sformatf("rail fell in %s: pwr_ack %b", what, pwr_ack));
  endtask

  // Stores followed by loads of the same address, with back-pressure
  task automatic test_order();
    int warp;
    int data_register;
    int dest;
    logic [8:0] address;
    setup_uniforms(0, 3, 2);
    for (int w = 0; w < 4; w++) begin
      generator.send(make_op(OP_LOAD, w, 60, immediate_source(), 9'd0, 9'd0, 32'h5000 + w));
      generator.send(make_op(OP_LOAD, w, 61, immediate_source(), 9'd0, 9'd0, 32'h5100 + w));
      generator.fill(w, 8);
    end
    u_lsu.ready_percent = 40;
    u_lsu.delay_min = 1;
    u_lsu.delay_max = 30;
    u_lsu.return_percent = 60;
    gap_percent = 20;
    for (int k = 0; k < 250; k++) begin
      warp = $urandom_range(3);
      do
        data_register = generator.pick_live(warp);
      while (data_register >= 60);
      dest = $urandom_range(40, 8);
      case (k % 3)
        0: address = bank_source(60);
        1: address = bank_source(61);
        default: address = immediate_source();
      endcase
      send_soon(make_op(OP_STORE, warp, 0, address, bank_source(data_register), 9'd0,
                        32'h9000 + (k % 5)));
      if (k % 4 == 0)
        send_soon(make_op(OP_STORE, warp, 0, address, uniform_source(1), 9'd0,
                          32'h9000 + (k % 5)));
      send_soon(make_op(OP_LOAD, warp, dest, address, 9'd0, 9'd0, 32'h9000 + (k % 5)));
      if (k % 2 == 0)
        send_soon(generator.random_op(warp, 0, 0));
    end
    finish_test();
  endtask

  // Load-store latency with the pipeline empty, then the worst case under traffic
  task automatic latency_case(logic [95:0] op, int shortest, int longest, string what);
    wait_quiet();
    latency_log.delete();
    measure_latency = 1;
    generator.send(op);
    wait_quiet();
    measure_latency = 0;
    if (latency_log.size() == 0) begin
      fail($sformatf("latency %s: no beat", what));
    end else begin
      $display("latency %s: %0d edges", what, latency_log[0]);
      if (latency_log[0] < shortest || latency_log[0] > longest)
        fail($sformatf("latency %s: beat after %0d edges, expected %0d to %0d", what,
                       latency_log[0], shortest, longest));
    end
  endtask

  // The dependent load issues three edges after its producer's dispatch edge and reaches
  // the port four edges later, with its address from the buffer
  task automatic dependent_case(logic [95:0] producer, int expected, string what);
    int edges;
    wait_quiet();
    latency_log.delete();
    accept_log.delete();
    measure_latency = 1;
    log_accepts = 1;
    generator.send(producer);
    generator.send(make_op(OP_LOAD, producer[7:4], 40, bank_source(producer[13:8]), 9'd0,
                           9'd0, 32'h0));
    wait_quiet();
    measure_latency = 0;
    log_accepts = 0;
    if (latency_log.size() == 0 || accept_log.size() != 2) begin
      fail($sformatf("producer latency %s: no beat", what));
    end else begin
      edges = latency_log[0] + int'(accept_log[1] - accept_log[0]);
      $display("producer latency %s: dependent beat %0d edges after the producer", what, edges);
      if (edges != expected)
        fail($sformatf("producer latency %s: dependent beat after %0d edges, expected %0d",
                       what, edges, expected));
    end
  endtask

  // Operations without hazards go in at one per cycle, so the stream takes exactly as many
  // cycles as it has operations
  task automatic accept_stream(ref logic [95:0] ops[$], input string what);
    longint span;
    int count = ops.size();
    wait_quiet();
    accept_log.delete();
    log_accepts = 1;
    while (ops.size() > 0)
      generator.send(ops.pop_front());
    wait_ops_sent();
    log_accepts = 0;
    span = accept_log[count - 1] - accept_log[0] + 1;
    $display("%0d operations with %s accepted in %0d cycles", count, what, span);
    if (span != count)
      fail($sformatf("%0d operations with %s took %0d cycles", count, what, span));
  endtask

  // Eight results push out every older buffer entry, then their last reads free them
  task automatic empty_buffer(int warp);
    for (int r = 48; r < 56; r++)
      generator.send(make_op(OP_MOV, warp, r, immediate_source(), 9'd0, 9'd0, 32'h4040_0000 + r));
    for (int r = 48; r < 56; r++)
      generator.send(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(r, 1), 9'd0,
                             32'h5400 + r));
    wait_quiet();
  endtask

  // Seven results leave one entry free, so the oldest, r7 of warp 2 in bank 1, is written
  // back early while the bank is idle. A load of r7 must then read the bank, one edge
  // later than a buffer hit.
  task automatic early_writeback_case();
    int warp = 2;
    int dest[7] = '{7, 9, 13, 17, 21, 25, 29};
    empty_buffer(warp);
    foreach (dest[k])
      generator.send(make_op(OP_MOV, warp, dest[k], immediate_source(), 9'd0, 9'd0,
                             32'h4080_0000 + k));
    latency_case(make_op(OP_LOAD, warp, 61, bank_source(7), 9'd0, 9'd0, 32'h0), 6, 6,
                 "load, address written back early");
  endtask

  // Review case S5. A stream of MOVs fills the buffer and keeps it full, so that each of
  // its dispatches forces a write-back. The last MOV's write-back goes to bank 0 in the
  // first P3 cycle of an FMA that reads all three sources from bank 0. That FMA was
  // accepted two cycles after the MOV, so it finds the queue empty, and an early
  // write-back frees an entry before it dispatches. Its dependent load shows at the port
  // when it reached the FMA inputs: 7 edges after the FMA at the latest, as in
  // dependent_case, so 14 edges after the FMA's acceptance.
  task automatic s5_case();
    int warp = 2;
    int sources[5] = '{2, 6, 10, 3, 44};
    int stream_dest[12] = '{0, 4, 8, 18, 12, 16, 20, 24, 28, 32, 36, 40};
    int edges;

    // Sources in the banks only: r2, r6 and r10 in bank 0, r3 in bank 1, r44 in bank 2
    foreach (sources[k])
      generator.send(make_op(OP_LOAD, warp, sources[k], immediate_source(), 9'd0, 9'd0,
                             32'h340 + k));
    wait_quiet();

    empty_buffer(warp);

    // Dispatches d1 to d12 fall on consecutive edges. The buffer holds no written entry
    // but d1's in the one cycle in which seven entries are taken, and d10 reads bank 2
    // there, so d1 stays. From d9 on each dispatch forces out the oldest entry, d12's is
    // d4 in bank 0, and the MOVs in P3 then read bank 1, away from those write-backs.
    latency_log.delete();
    accept_log.delete();
    measure_latency = 1;
    log_accepts = 1;
    foreach (stream_dest[k])
      generator.send(make_op(OP_MOV, warp, stream_dest[k], bank_source(k == 9 ? 44 : 3),
                             9'd0, 9'd0, 32'h0));
    generator.send(make_op(OP_NOP, warp, 0, 9'd0, 9'd0, 9'd0, 32'h0));
    generator.send(make_op(OP_FMA, warp, 38, bank_source(2), bank_source(6), bank_source(10),
                           32'h0));
    generator.send(make_op(OP_LOAD, warp, 60, bank_source(38), 9'd0, 9'd0, 32'h0));
    wait_quiet();
    measure_latency = 0;
    log_accepts = 0;
    if (latency_log.size() != 1 || accept_log.size() != 15) begin
      fail($sformatf("S5: %0d beats and %0d acceptances", latency_log.size(), accept_log.size()));
    end else if (accept_log[11] - accept_log[0] != 11 || accept_log[13] - accept_log[11] != 2) begin
      fail("S5: the MOVs were not accepted one a cycle, or the FMA not two cycles after them");
    end else begin
      edges = latency_log[0] + int'(accept_log[14] - accept_log[13]);
      $display("S5: dependent beat %0d edges after the FMA", edges);
      if (edges > 14)
        fail($sformatf("S5: the FMA reached its inputs %0d edges after acceptance, more than 7",
                       edges - 7));
    end
  endtask

  // One directed case at a time for the latency bound check, which tests/bench/run binds
  // into the design and which reads these. Sign-off's bench runs without it.
  logic [95:0] bound_expect_op = '0;
  int          bound_expect_max = 0;
  bit          bound_expect_slot = 0;
  bit          bound_expect_listed = 0;
  string       bound_expect_name = "";
  int          bound_expect_count = 0;

  task automatic expect_bound(logic [95:0] op, int max, bit slot, bit listed, string name);
    bound_expect_op = op;
    bound_expect_max = max;
    bound_expect_slot = slot;
    bound_expect_listed = listed;
    bound_expect_name = name;
    bound_expect_count++;
  endtask

  // Review case L1. Four stores back to back, the first with its data in a bank, take all
  // eight load-store queue credits. The fifth store, whose address and data are even
  // uniform registers, then waits at T1 on its own account, and the FMA behind it waits
  // in the skid buffer. Once in the port register, the FMA, which reads three sources from
  // bank 0, must reach its inputs within 7 edges, and the burst's beats must still leave
  // one an edge.
  task automatic l1_case();
    int warp = 3;
    logic [95:0] burst[$];
    logic [95:0] fma;

    write_uniform(warp, 0, normal_value());
    write_uniform(warp, 2, normal_value());
    for (int k = 0; k < 4; k++)
      generator.send(make_op(OP_LOAD, warp, 1 + 4 * k, immediate_source(), 9'd0, 9'd0,
                             32'h360 + k));
    wait_quiet();

    burst.push_back(make_op(OP_STORE, warp, 0, immediate_source(), bank_source(1), 9'd0,
                            32'h4200));
    for (int k = 1; k < 4; k++)
      burst.push_back(make_op(OP_STORE, warp, 0, immediate_source(), immediate_source(), 9'd0,
                              32'h4200 + k));
    burst.push_back(make_op(OP_STORE, warp, 0, uniform_source(0), uniform_source(2), 9'd0,
                            32'h0));
    fma = make_op(OP_FMA, warp, 20, bank_source(5), bank_source(9), bank_source(13), 32'h0);

    u_lsu.ready_percent = 100;
    expect_bound(fma, 7, 0, 0, "L1 FMA");
    store_beat_log.delete();
    log_store_beats = 1;
    accept_log.delete();
    log_accepts = 1;
    foreach (burst[k])
      generator.send(burst[k]);
    generator.send(fma);
    wait_quiet();
    log_store_beats = 0;
    log_accepts = 0;

    $display("L1: store beats at cycles %p", store_beat_log);
    if (accept_log.size() != 6 || accept_log[4] - accept_log[0] != 4)
      fail("L1: the stores were not accepted back to back");
    if (store_beat_log.size() != 10 || store_beat_log[7] - store_beat_log[0] != 7)
      fail("L1: the four stores' beats did not leave one an edge");
  endtask

  // Review case L2. Twelve MOVs, d1 to d12, dispatch on consecutive edges and fill the
  // buffer, and an FMA that reads three sources from bank 0 is accepted right behind d12.
  // It starts P3 in the slot that d11 frees, in the cycle in which d11's dispatch forces a
  // write-back. The written entries are then d3 to d6, and d3, the oldest, is in bank 0,
  // so the write-back must take d4 from bank 2 and leave the FMA its reads.
  // d1 to d3 are in bank 0 and d10 reads bank 0 in the one cycle in which seven entries
  // are taken, so no early write-back keeps the buffer from filling.
  // In the residual run d3 to d8 are all in bank 0. The write-back then takes the FMA's
  // first cycle of reads (8 edges, a listed miss), and d12 waits under rule 3 until the
  // FMA has read bank 0. d12 writes d5's register again, so its dispatch drops d5 and the
  // FMA finds a free entry.
  // With a NOP ahead of the FMA (the S5 timing) the FMA starts P3 in a slot of its own, in
  // d12's dispatch cycle. In the residual stream d12 must then wait under rule 3 from the
  // FMA's first cycle, so the FMA keeps its reads and takes 7 edges.
  task automatic l2_case(int stream_dest[12], bit residual, bit gap, string what);
    int warp = 2;
    logic [95:0] fma;
    int edges;
    int first;

    empty_buffer(warp);

    latency_log.delete();
    accept_log.delete();
    measure_latency = 1;
    log_accepts = 1;
    foreach (stream_dest[k])
      generator.send(make_op(OP_MOV, warp, stream_dest[k], bank_source(k == 9 ? 2 : 3),
                             9'd0, 9'd0, 32'h0));
    if (gap)
      generator.send(make_op(OP_NOP, warp, 0, 9'd0, 9'd0, 9'd0, 32'h0));
    fma = make_op(OP_FMA, warp, 38, bank_source(2), bank_source(6), bank_source(10), 32'h0);
    expect_bound(fma, residual && !gap ? 8 : 7, !gap, residual && !gap, what);
    generator.send(fma);
    generator.send(make_op(OP_LOAD, warp, 60, bank_source(38), 9'd0, 9'd0, 32'h0));
    wait_quiet();
    measure_latency = 0;
    log_accepts = 0;

    // The FMA enters the port register when it is accepted, and its dependent load shows
    // at the port as in dependent_case
    first = 12 + int'(gap);
    if (latency_log.size() != 1 || accept_log.size() != 14 + int'(gap)) begin
      fail($sformatf("%s: %0d beats and %0d acceptances", what, latency_log.size(),
                     accept_log.size()));
    end else if (accept_log[first] - accept_log[0] != first) begin
      fail($sformatf("%s: the MOVs and the FMA were not accepted one a cycle", what));
    end else begin
      edges = latency_log[0] + int'(accept_log[first + 1] - accept_log[first]) - 7;
      $display("%s: FMA at its inputs %0d edges after acceptance", what, edges);
      if ((!residual || gap) && edges > 7)
        fail($sformatf("%s: the FMA reached its inputs after %0d edges, more than 7", what,
                       edges));
      else if (edges > 8)
        fail($sformatf("%s: the FMA reached its inputs after %0d edges, more than 8", what,
                       edges));
    end
  endtask

  task automatic test_latency();
    int worst = 0;
    logic [95:0] stream[$];
    logic [8:0] even;
    logic [8:0] odd;
    setup_uniforms(0, 1, 4);
    for (int r = 1; r < 7; r++)
      generator.send(make_op(OP_LOAD, 0, r, immediate_source(), 9'd0, 9'd0, 32'h300 + r));
    generator.send(make_op(OP_FMA, 0, 10, uniform_source(1), immediate_source(),
                           immediate_source(), 32'h4000_0000));
    latency_case(make_op(OP_LOAD, 0, 20, immediate_source(), 9'd0, 9'd0, 32'h310), 5, 5,
                 "load, immediate address");
    latency_case(make_op(OP_STORE, 0, 0, immediate_source(), immediate_source(), 9'd0,
                         32'h311), 5, 5, "store, immediates");
    latency_case(make_op(OP_LOAD, 0, 21, bank_source(2), 9'd0, 9'd0, 32'h0), 6, 6,
                 "load, bank address");
    latency_case(make_op(OP_STORE, 0, 0, bank_source(3), bank_source(10), 9'd0, 32'h0), 6, 6,
                 "store, bank address and buffered data");
    latency_case(make_op(OP_STORE, 0, 0, bank_source(1), bank_source(5), 9'd0, 32'h0), 7, 7,
                 "store, two sources in bank 1");
    latency_case(make_op(OP_STORE, 0, 0, uniform_source(0), uniform_source(2), 9'd0, 32'h0),
                 6, 6, "store, two even uniform sources");
    latency_case(make_op(OP_STORE, 0, 0, uniform_source(0), uniform_source(1), 9'd0, 32'h0),
                 5, 5, "store, even and odd uniform sources");
    latency_case(make_op(OP_LOAD, 1, 22, uniform_source(3), 9'd0, 9'd0, 32'h0), 5, 5,
                 "load, uniform address");
    latency_case(make_op(OP_LOAD, 1, 22, uniform_source(2), 9'd0, 9'd0, 32'h0), 5, 5,
                 "load, even uniform address");

    // r10 of warp 0 stays buffered while six entries are free, so it costs no bank read
    latency_case(make_op(OP_LOAD, 0, 23, bank_source(10), 9'd0, 9'd0, 32'h0), 5, 5,
                 "load, buffered address");
    latency_case(make_op(OP_STORE, 0, 0, bank_source(2), bank_source(10), 9'd0, 32'h0), 6, 6,
                 "store, bank address and buffered data in one bank");

    // Operations that each read one even uniform register are accepted one per cycle,
    // whichever source reads it
    for (int k = 0; k < 48; k++)
      stream.push_back(make_op(OP_FMA, k % 2, 44 + k % 16, uniform_source(2 * (k % 2)),
                               immediate_source(), immediate_source(), 32'h3F80_0000 + k));
    accept_stream(stream, "even uniform source A");
    for (int k = 0; k < 48; k++) begin
      even = uniform_source(2 * (k % 2));
      odd = uniform_source(1 + 2 * (k % 2));
      case (k % 3)
        0: stream.push_back(make_op(OP_FMA, k % 2, 44 + k % 16, immediate_source(),
                                    immediate_source(), even, 32'h3F80_0000 + k));
        1: stream.push_back(make_op(OP_MUL, k % 2, 44 + k % 16, odd, even, 9'd0,
                                    32'h3F80_0000 + k));
        default: stream.push_back(make_op(OP_ADD, k % 2, 44 + k % 16, odd, 9'd0, even,
                                          32'h3F80_0000 + k));
      endcase
    end
    accept_stream(stream, "even uniform source B or C");

    // Producer latency, seen through a load that takes its address from the result
    for (int r = 3; r < 12; r++)
      generator.send(make_op(OP_LOAD, 1, r, immediate_source(), 9'd0, 9'd0, 32'h320 + r));
    dependent_case(make_op(OP_FMA, 1, 30, immediate_source(), immediate_source(),
                           immediate_source(), 32'h3FC0_0000), 11, "FMA, immediates");
    dependent_case(make_op(OP_FMA, 1, 31, bank_source(3), bank_source(4), bank_source(5),
                           32'h0), 12, "FMA, three banks");
    dependent_case(make_op(OP_FMA, 1, 32, bank_source(3), bank_source(7), bank_source(4),
                           32'h0), 13, "FMA, two sources in bank 0");
    dependent_case(make_op(OP_FMA, 1, 33, bank_source(3), bank_source(7), bank_source(11),
                           32'h0), 14, "FMA, three sources in bank 0");
    dependent_case(make_op(OP_FMA, 1, 34, immediate_source(), immediate_source(),
                           uniform_source(2), 32'h3FC0_0000), 11, "FMA, even uniform C");
    dependent_case(make_op(OP_ADD, 1, 35, uniform_source(3), 9'd0, uniform_source(0),
                           32'h0), 11, "ADD, odd uniform A and even uniform C");
    dependent_case(make_op(OP_MUL, 1, 36, immediate_source(), uniform_source(2), 9'd0,
                           32'h3FC0_0000), 11, "MUL, even uniform B");

    // Operations behind others
    latency_log.delete();
    measure_latency = 1;
    random_traffic(800, 0, 1, 20, 35);
    wait_quiet();
    measure_latency = 0;
    foreach (latency_log[k])
      if (latency_log[k] > worst)
        worst = latency_log[k];
    $display("FIGURE worst_latency %0d", worst);
    s5_case();
    l1_case();
    l2_case('{14, 18, 22, 0, 4, 8, 12, 16, 20, 24, 28, 32}, 0, 0, "L2");
    l2_case('{14, 18, 22, 26, 30, 34, 42, 46, 0, 4, 8, 30}, 1, 0, "L2 residual");
    l2_case('{14, 18, 22, 26, 30, 34, 42, 46, 0, 4, 8, 30}, 1, 1, "rule 3, first cycle");
    early_writeback_case();
    finish_test();
  endtask

  // Sustained workload: eight warps in strict turn, FMAs chained through r0 and r1, and
  // each load read back once 16 of its warp's operations have followed it
  localparam int WORKLOAD_WARMUP = 1000;
  localparam int WORKLOAD_OPS = 9000;

  task automatic test_workload();
    int chain[8];
    int loads[8];
    int load_dest[8][$];
    int load_due[8][$];
    int warp;
    int op_index;
    int dest;
    real draw;
    logic [8:0] source_c;
    longint start_cycle;
    longint start_accepted;
    real ipc;
    longint base;
    int first_registers[8] = '{0, 16, 20, 24, 28, 32, 33, 36};

    // Uniform registers, then every bank register the stream reads first
    for (int w = 0; w < 8; w++)
      for (int u = 0; u < 32; u++)
        write_uniform(w, u, normal_value());
    for (int w = 0; w < 8; w++) begin
      foreach (first_registers[i])
        generator.send(make_op(OP_MOV, w, first_registers[i], immediate_source(), 9'd0, 9'd0,
                               normal_value()));
      chain[w] = 0;
      loads[w] = 0;
    end
    wait_quiet();
    base = accepted;
    u_lsu.ready_percent = 100;
    u_lsu.delay_min = 20;
    u_lsu.delay_max = 20;
    u_lsu.in_order = 1;

    for (int g = 0; g < WORKLOAD_WARMUP + WORKLOAD_OPS; g++) begin
      warp = g % 8;
      op_index = g / 8;
      if (g == WORKLOAD_WARMUP)
        fork
          begin
            while (accepted < base + WORKLOAD_WARMUP)
              @(posedge clk);
            start_cycle = cycle;
            start_accepted = accepted;
          end
        join_none
      draw = real'($urandom) / 4294967296.0;
      if (draw < 0.80) begin
        source_c = bank_source(16 + 4 * (op_index % 4));
        if (load_due[warp].size() > 0 && load_due[warp][0] <= op_index) begin
          source_c = bank_source(load_dest[warp].pop_front(), 1);
          void'(load_due[warp].pop_front());
        end
        dest = 1 - chain[warp];
        send_soon(make_op(OP_FMA, warp, dest, bank_source(chain[warp], 1),
                          uniform_source(op_index % 32), source_c, 32'h0));
        chain[warp] = dest;
      end else if (draw < 0.90) begin
        dest = 40 + loads[warp] % 8;
        loads[warp]++;

        // A destination loaded again before its read drops the older load's read
        foreach (load_dest[warp][i])
          if (load_dest[warp][i] == dest) begin
            load_dest[warp].delete(i);
            load_due[warp].delete(i);
            break;
          end
        send_soon(make_op(OP_LOAD, warp, dest, bank_source(32 + 4 * (op_index % 2)), 9'd0,
                          9'd0, 32'h0));
        load_dest[warp].push_back(dest);
        load_due[warp].push_back(op_index + 17);
      end else if (draw < 0.95) begin
        send_soon(make_op(OP_STORE, warp, 0, bank_source(32 + 4 * (op_index % 2)),
                          bank_source(33), 9'd0, 32'h0));
      end else begin
        dest = 1 - chain[warp];
        send_soon(make_op(OP_MOV, warp, dest, bank_source(chain[warp], 1), 9'd0, 9'd0,
                          32'h0));
        chain[warp] = dest;
      end
    end
    wait_ops_sent();
    ipc = real'(accepted - start_accepted) / real'(cycle - start_cycle);
    $display("FIGURE ipc %0.3f", ipc);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (ipc < 0.9)
      fail($sformatf("workload issued %0.3f operations per cycle, below 0.9", ipc));
    u_lsu.in_order = 0;
    finish_test();
  endtask

  task automatic run_test();
    scan_bypass_check = (test_name == "reset_clk");
    power_up();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "scan": test_scan();
      "banks": test_banks();
      "lr_stream": test_lr_stream();
      "uniform": test_uniform();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "power": test_power();
      "order": test_order();
      "latency": test_latency();
      "workload": test_workload();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("watchdog: test %s still running at %0t", test_name, $time);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
  end

endmodule
