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
  localparam int STATE_RESTORE = 3;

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

  // Register-port writes racing reads of one uniform register in several sources
  localparam logic [9:0] SPLIT_TAG = 10'h03E;
  bit split_active = 0;
  bit split_fma = 0;
  logic [31:0] split_values[$];
  logic [31:0] split_results[$];
  longint split_acks[$];
  int split_address = 0;
  int split_newest = 0;
  int split_newest_fma = 0;
  int split_stores = 0;
  int split_mixed = 0;
  int split_backward = 0;
  int split_stale = 0;
  int split_unknown = 0;
  int cfg_hold_ticks = 0;
  bit scan_bypass_check = 0;
  longint head_first_valid = -1;
  bit measure_latency = 0;
  int latency_log[$];
  int lr_busy_cycles = 0;
  int lr_stall_cycles = 0;
  int beats_checked = 0;
  int address_beats = 0;
  int data_beats = 0;
  bit last_beat_address = 0;
  beat_t stale[$];
  logic [511:0] stale_address;
  int stale_beats = 0;
  bit ready_alternate = 0;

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
      address_beats += (lsu_store === 1'b1 && lsu_last === 1'b0);
      data_beats += (lsu_store === 1'b1 && lsu_last === 1'b1);
      last_beat_address = (lsu_store === 1'b1 && lsu_last === 1'b0);

      // Beats from before a rail loss come first, as far as they come at all
      if (stale.size() > 0 && !port_shows(stale[0]))
        stale.delete();
      if (stale.size() > 0) begin
        late_beat(stale.pop_front());
      end else if (model.expected.size() == 0) begin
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
        if (beat.choice != 0)
          beat.data = choice_beat(beat);
        if (split_active && beat.tag == SPLIT_TAG)
          beat.data = split_beat(beat.last, op_accepted_at);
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

  function automatic bit port_shows(beat_t beat);
    return lsu_tag === beat.tag && lsu_store === beat.store && lsu_last === beat.last &&
           lsu_data === beat.data;
  endfunction

  // A beat that had left the partitions when the rail was lost. Its store reaches the
  // memory now, and its load is owed like the others.
  function automatic void late_beat(beat_t beat);
    logic [511:0] data;
    stale_beats++;
    if (beat.store && !beat.last) begin
      stale_address = lsu_data;
    end else if (beat.store) begin
      for (int t = 0; t < 16; t++)
        model.memory.write(t, stale_address[32*t +: 32], lsu_data[32*t +: 32]);
    end else begin
      for (int t = 0; t < 16; t++)
        data[32*t +: 32] = u_lsu.memory.read(t, lsu_data[32*t +: 32]);
      model.answer_load(int'(beat.tag[9:6]), int'(beat.tag[5:0]), data);
    end
  endfunction

  // A beat that reads an open register shows one of its two values, and once one has
  // been seen every later beat of the same choice must show it too
  function automatic logic [511:0] choice_beat(beat_t beat);
    bit take_other;
    if (beat.data === beat.other)
      return beat.data;
    if (model.settled_to_other(beat.choice, take_other)) begin
      if (lsu_data === (take_other ? beat.data : beat.other)) begin
        fail($sformatf("beat %0d tag %h %s: shows the %s after the %s was seen", beats_checked,
                       beat.tag, beat.last ? "data" : "address",
                       take_other ? "result" : "returned data",
                       take_other ? "returned data" : "result"));
        return lsu_data;
      end
      return take_other ? beat.other : beat.data;
    end
    if (lsu_data === beat.data) begin
      model.settle(beat.choice, 0);
      return beat.data;
    end
    if (lsu_data === beat.other) begin
      model.settle(beat.choice, 1);
      return beat.other;
    end
    return beat.data;
  endfunction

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

  // Ready on every other edge, for tests that drive the unit by hand
  always @(posedge clk)
    if (ready_alternate)
      u_lsu.ready_from_test <= !u_lsu.ready_from_test;

  // Written value held by every thread of the beat, or -1; with results, as v * v + v
  function automatic int split_index(bit results);
    logic [31:0] word = lsu_data[31:0];
    for (int t = 1; t < 16; t++)
      if (lsu_data[32*t +: 32] !== word)
        return -1;
    for (int i = 0; i < split_values.size(); i++)
      if (word === (results ? split_results[i] : split_values[i]))
        return i;
    return -1;
  endfunction

  // Racing store beats against the write order. The beat's own data is returned, because
  // the model cannot know when a write takes the SRAM and these counts do the checking.
  function automatic logic [511:0] split_beat(bit last, longint op_accepted_at);
    int index;
    int acknowledged = 0;
    foreach (split_acks[k])
      if (split_acks[k] < op_accepted_at)
        acknowledged = k + 1;
    index = split_index(last && split_fma);

    // Address beat, source A
    if (!last) begin
      split_stores++;
      if (index < 0) begin
        split_unknown++;
        if (split_unknown == 1)
          fail($sformatf("uniform split: store address %h is no value written to u2", lsu_data[31:0]));
      end else begin
        if (index < split_newest) begin
          split_backward++;
          if (split_backward == 1)
            fail($sformatf("uniform split: a store read write %0d of u2 after one had read write %0d",
                           index, split_newest));
        end
        if (index < acknowledged) begin
          split_stale++;
          if (split_stale == 1)
            fail($sformatf("uniform split: a store accepted after the cfg_ack of write %0d read write %0d",
                           acknowledged, index));
        end
        split_newest = index > split_newest ? index : split_newest;
      end
      split_address = index;
      return lsu_data;
    end

    // Data beat, source B, or the result of an earlier FMA that read u2 three times
    if (index < 0 || (!split_fma && index != split_address) ||
        (split_fma && (index > split_address || index < split_newest_fma))) begin
      split_mixed++;
      if (split_mixed == 1 && split_fma)
        fail($sformatf("uniform split: FMA result %h stored with address write %0d is no written value of u2 used three times",
                       lsu_data[31:0], split_address));
      else if (split_mixed == 1)
        fail($sformatf("uniform split: store address beat holds write %0d of u2 and its data beat %h (write %0d)",
                       split_address, lsu_data[31:0], index));
    end
    if (split_fma && index > split_newest_fma)
      split_newest_fma = index;
    return lsu_data;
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

  // The rail was lost. Beats that had left the partitions may still come, ahead of the
  // new ones, and the loads that the unit owes are still written.
  task automatic lose_partitions();
    stale = model.expected;
    forget_state();
    foreach (u_lsu.outstanding[k])
      model.answer_load(int'(u_lsu.outstanding[k].tag[9:6]), int'(u_lsu.outstanding[k].tag[5:0]),
                        u_lsu.outstanding[k].data);

    // A return already offered is owed too, until the block takes it
    if (u_lsu.lr_valid === 1'b1)
      model.answer_load(int'(u_lsu.lr_tag[9:6]), int'(u_lsu.lr_tag[5:0]), u_lsu.lr_data);
  endtask

  // STATUS idle in OFF is 0 while the unit owes loads or a beat still waits
  function automatic int idle_when_off();
    return (u_lsu.outstanding.size() == 0 && u_lsu.lr_valid !== 1'b1 && lsu_valid !== 1'b1) ? 1 : 0;
  endfunction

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

  // A chain of dependent FMAs in one warp must be accepted once every 6 cycles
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
    test_uniform_split(0);
    test_uniform_split(1);
    finish_test();
  endtask

  // Forty writes of u2 in warp 0 while stores, or FMAs and stores, read it in every cycle.
  // u34 is u2 again, since reg[5] is ignored.
  task automatic test_uniform_split(bit fma);
    logic [31:0] value;
    logic [31:0] unused;
    int waited;
    int count = 0;
    logic [8:0] alias_source = {1'b0, KIND_UNIFORM, 6'd34};
    string what = "uniform split, stores";

    u_lsu.ready_percent = 100;
    split_values.delete();
    split_results.delete();
    split_acks.delete();
    value = model.uniform[0][2];
    split_values.push_back(value);
    split_results.push_back(fp_fma(value, value, value));
    split_fma = fma;
    split_newest = 0;
    split_newest_fma = 0;
    split_stores = 0;
    split_mixed = 0;
    split_backward = 0;
    split_stale = 0;
    split_unknown = 0;
    split_active = 1;
    stream_stop = 0;
    fork
      while (!stream_stop) begin
        if (!fma) begin
          send_soon(make_op(OP_STORE, 0, SPLIT_TAG[5:0], uniform_source(2), alias_source, 9'd0,
                            32'h0), 2);
        end else begin
          send_soon(make_op(OP_FMA, 0, 40 + count % 8, uniform_source(2), alias_source,
                            uniform_source(2), 32'h0), 2);
          if (count >= 4)
            send_soon(make_op(OP_STORE, 0, SPLIT_TAG[5:0], uniform_source(2),
                              bank_source(40 + (count - 4) % 8, 1), 9'd0, 32'h0), 2);
        end
        count++;
      end
      begin
        clocks(20);
        for (int n = 0; n < 40; n++) begin
          do
            value = normal_value();
          while (value inside {split_values});
          split_values.push_back(value);
          split_results.push_back(fp_fma(value, value, value));
          cfg_access(1, 12'(2), value, unused, waited);
          split_acks.push_back(cfg_ack_cycle);
        end
        clocks(20);
        stream_stop = 1;
      end
    join

    // The last four results
    if (fma)
      for (int k = count - 4; k < count; k++)
        generator.send(make_op(OP_STORE, 0, SPLIT_TAG[5:0], uniform_source(2),
                               bank_source(40 + k % 8, 1), 9'd0, 32'h0));
    wait_quiet();
    split_active = 0;
    model.write_uniform(0, 2, value);
    model.memory.copy_from(u_lsu.memory);
    if (fma)
      what = "uniform split, FMAs";
    $display("%s: %0d stores, last write seen %0d of 40, %0d mixing two writes, %0d going back, %0d older than an acknowledged write, %0d unknown",
             what, split_stores, split_newest, split_mixed, split_backward, split_stale,
             split_unknown);
    if (split_mixed > 0)
      fail($sformatf("%s: %0d of %0d stores mixed two writes of u2", what, split_mixed,
                     split_stores));
    if (split_newest != 40)
      fail($sformatf("%s: the last write read was %0d of 40", what, split_newest));
    cfg_read_expect(12'(2), value, "u2 after the split race");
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
    test_reset_cut_reads();
    test_reset_cut_writes();
    finish_test();
  endtask

  // Times of the last cfg_ack rise and rst_n fall
  realtime cfg_ack_rise_time = 0;
  realtime rst_n_fall_time = 0;

  always @(posedge cfg_ack)
    cfg_ack_rise_time = $realtime;

  always @(negedge rst_n)
    rst_n_fall_time = $realtime;

  // Register-port access held across rst_n alone, which falls after clk edge offset + 1.
  // The time-out counts from the release, because the port may wait for the clk domain
  // and carry the access out again. ack_delay is negative when cfg_ack rose first.
  task automatic reset_cut_access(input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input int offset,
                                  input int low_edges, output logic [31:0] rdata,
                                  output real ack_delay, output bit on_before);
    bit released = 0;
    realtime request_time;
    realtime on_time;
    rdata = 'x;
    cfg_tick();
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    request_time = $realtime;
    fork
      begin
        int waited;
        repeat (offset) @(posedge clk);
        assert_rst_n(low_edges);
        release_rst_n();
        released = 1;
        wait_op_ready(200, waited);
        on_time = $realtime;
      end
      begin
        int after_release = 0;
        do begin
          cfg_tick();
          if (released)
            after_release++;
        end while (cfg_ack !== 1'b1 && after_release < 60);
        if (cfg_ack === 1'b1)
          rdata = cfg_rdata;
        else
          fail($sformatf("%s of %h cut by rst_n after edge %0d: no cfg_ack 60 cfg_clk cycles after the release",
                         write ? "write" : "read", address, offset + 1));
        cfg_req = 0;
        cfg_write = 0;
        after_release = 0;
        while (cfg_ack !== 1'b0 && after_release < 60) begin
          cfg_tick();
          after_release++;
        end
      end
    join
    if (cfg_ack_rise_time > request_time)
      ack_delay = cfg_ack_rise_time - rst_n_fall_time;
    else
      ack_delay = 1.0e6;
    on_before = (on_time < cfg_ack_rise_time);
  endtask

  // STATUS with the rail good, pwr_req 0 and nothing in flight
  function automatic logic [31:0] status_word(int state, bit clamps);
    return {26'd0, 3'b101, clamps, 2'(state)};
  endfunction

  // After the reset: OFF or RESTORE, clamps closed or opening, or ON once op_ready rose
  function automatic bit status_after_reset(logic [31:0] value, bit on_before);
    return value === status_word(STATE_OFF, 1) || value === status_word(STATE_RESTORE, 1) ||
           value === status_word(STATE_RESTORE, 0) ||
           (on_before && value === status_word(STATE_ON, 0));
  endfunction

  // Reads held across rst_n alone, 40 offsets each. An acknowledge that was already in the
  // cfg_clk synchronizer when rst_n fell can still rise up to 20 ns later, so in that
  // window STATUS and ISSUED may read as before the fall or as after the reset.
  task automatic test_reset_cut_reads();
    logic [11:0] addresses[4] = '{ADDR_ID, ADDR_STATUS, ADDR_ISSUED, 12'(32*2 + 17)};
    string names[4] = '{"ID", "STATUS", "ISSUED", "uniform w2 u17"};
    logic [31:0] uniform_value;
    logic [31:0] issued_value;
    logic [31:0] value;
    string expected;
    real ack_delay;
    bit on_before;
    bit before_fall;
    bit after_fall;
    bit right;
    int wrong;
    int early;
    string offsets;

    wait_quiet();
    uniform_value = normal_value();
    write_uniform(2, 17, uniform_value);
    foreach (addresses[r]) begin
      wrong = 0;
      early = 0;
      offsets = "";
      for (int offset = 0; offset < 40; offset++) begin
        issued_value = 32'h0001_0000 + 32'(offset);
        if (addresses[r] == ADDR_ISSUED)
          cfg_write_word(ADDR_ISSUED, issued_value);
        reset_cut_access(0, addresses[r], 32'h0, offset, 12 + offset % 8, value, ack_delay,
                         on_before);
        before_fall = (ack_delay < 20.0);
        after_fall = (ack_delay > 0.0);
        early += (ack_delay < 0.0);
        case (addresses[r])
          ADDR_ID: begin
            right = (value === ID_VALUE);
            expected = $sformatf("%h", ID_VALUE);
          end
          ADDR_STATUS: begin
            right = (before_fall && value === status_word(STATE_ON, 0)) ||
                    (after_fall && status_after_reset(value, on_before));
            expected = "ON before the fall or a state after the reset";
          end
          ADDR_ISSUED: begin
            right = (before_fall && value === issued_value) || (after_fall && value === 32'h0);
            expected = $sformatf("%h before the fall or 0 after the reset", issued_value);
          end
          default: begin
            right = (value === uniform_value);
            expected = $sformatf("%h", uniform_value);
          end
        endcase
        if (!right) begin
          if (wrong == 0)
            fail($sformatf("read of %s cut by rst_n after edge %0d, low %0d edges, cfg_ack %0.1f ns after the fall: %h, expected %s",
                           names[r], offset + 1, 12 + offset % 8, ack_delay, value, expected));
          wrong++;
          offsets = $sformatf("%s %0d", offsets, offset + 1);
        end
      end
      $display("reads of %s cut by rst_n: %0d of 40 wrong, %0d acknowledged before the fall",
               names[r], wrong, early);
      if (wrong > 0)
        fail($sformatf("reads of %s cut by rst_n: %0d of 40 wrong, rst_n fell after edges%s",
                       names[r], wrong, offsets));
    end
  endtask

  // ISSUED writes held across rst_n alone, then counted on
  task automatic test_reset_cut_writes();
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] unused;
    real ack_delay;
    bit on_before;
    int wrong = 0;
    int early = 0;
    string offsets = "";

    for (int offset = 11; offset < 27; offset++) begin
      written = 32'hFCCF_4C71 + 32'(offset << 12);
      reset_cut_access(1, ADDR_ISSUED, written, offset, 4, unused, ack_delay, on_before);
      early += (ack_delay < 0.0);
      issued_expected = (ack_delay < 0.0) ? 0 : written;
      repeat (offset % 4)
        generator.send(generator.safe_op(0));
      wait_quiet();
      cfg_read(ADDR_ISSUED, value);
      if (value !== 32'(issued_expected)) begin
        if (wrong == 0)
          fail($sformatf("ISSUED write of %h cut by rst_n after edge %0d, cfg_ack %0.1f ns after the fall: read %h, expected %h",
                         written, offset + 1, ack_delay, value, 32'(issued_expected)));
        wrong++;
        offsets = $sformatf("%s %0d", offsets, offset + 1);
      end
    end
    $display("ISSUED writes cut by rst_n: %0d of 16 wrong, %0d acknowledged before the fall",
             wrong, early);
    if (wrong > 0)
      fail($sformatf("ISSUED writes cut by rst_n: %0d of 16 wrong, rst_n fell after edges%s",
                     wrong, offsets));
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
    check_status(STATE_OFF, 1, "OFF after the rail fell in ON", idle_when_off());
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
    check_status(STATE_OFF, 1, "OFF after the rail fell in DRAIN", idle_when_off());
    pmic_rail(1);
    clocks(30);
    check_status(STATE_OFF, 1, "OFF with the rail back and pwr_req 1", idle_when_off());
    pmic_release();
    check_status(STATE_ON, 0, "ON after the rail fell in DRAIN", -1);
    traffic_stop = 0;
    random_traffic(300, 0, 3, 20, 25);
    wait_quiet();
    for (int delay = 5; delay <= 12; delay++)
      test_ack_through_restore(delay);

    // Load-store traffic across rail losses
    rail_loss_cases();
    finish_test();
  endtask

  // Power-down, then the rail falls again after RESTORE edge delay. pwr_ack stays 1 until
  // the edge at which op_ready rises in ON.
  task automatic test_ack_through_restore(int delay);
    int edges = 0;
    int fall_edge = -1;
    bit dropped = 0;

    pmic_request_off();
    generator.clear_registers();
    model.clear_registers();
    pmic_rail(0);
    clocks(40);
    pmic_rail(1);
    clocks(10);
    #(period_ns * 0.3);
    pwr_req = 0;
    fork
      begin
        while (op_ready !== 1'b1 && edges < 400) begin
          @(posedge clk);
          #0.1;
          edges++;
          if (op_ready !== 1'b1 && pwr_ack !== 1'b1 && !dropped) begin
            dropped = 1;
            fail($sformatf("rail fell after RESTORE edge %0d: pwr_ack fell %0d edges after the rail, before the state was ON",
                           delay, edges - fall_edge));
          end
        end
        if (op_ready !== 1'b1)
          fail($sformatf("rail fell after RESTORE edge %0d: op_ready did not rise", delay));
        else if (pwr_ack !== 1'b0)
          fail($sformatf("rail fell after RESTORE edge %0d: pwr_ack still 1 in ON", delay));
      end
      begin
        repeat (3 + delay) @(posedge clk);
        #(period_ns * 0.6);
        pwr_rail_good = 0;
        fall_edge = edges;
        clocks(20);
        check_status(STATE_OFF, 1, $sformatf("OFF after the rail fell after RESTORE edge %0d",
                                             delay), 1);
        pmic_rail(1);
      end
    join
    check_status(STATE_ON, 0, $sformatf("ON after the rail fell after RESTORE edge %0d", delay),
                 1);
  endtask

  // The rail falls without warning. op_ready and lr_ready must close within the
  // synchronizer delay and the clamps in the next cycle. Everything in the partitions is
  // lost, and so are operations that were accepted but not issued, so ISSUED is set again
  // afterwards. A beat that already waits on the port is still sent, and the load-store
  // unit, which sees no rail, still owes its loads.
  task automatic rail_lost(bit expect_ack, string what);
    int edges = 0;
    traffic_stop = 1;
    #(period_ns * 0.37);
    pwr_rail_good = 0;
    #(period_ns * 0.1);
    while ((op_ready !== 1'b0 || lr_ready !== 1'b0) && edges < 20) begin
      @(posedge clk);
      #(period_ns * 0.1);
      edges++;
    end
    $display("rail fell in %s: ports closed after %0d edges", what, edges);
    if (edges > 3)
      fail($sformatf("rail fell in %s: ports still open after %0d edges", what, edges));
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      if (op_ready !== 1'b0 || lr_ready !== 1'b0)
        fail($sformatf("rail fell in %s: a port reopened while the rail was off", what));
    end
    drop_offered = 1;
    lose_partitions();
    clocks(2);
    model.memory.copy_from(u_lsu.memory);
    cfg_write_word(ADDR_ISSUED, 32'hFFFF_FFF0);
    issued_expected = 32'hFFFF_FFF0;
    check_issued({"after the rail fell in ", what});
    if (expect_ack !== pwr_ack)
      fail($sformatf("rail fell in %s: pwr_ack %b", what, pwr_ack));
  endtask

  // Power-up after a rail loss: pwr_req first, the rail 30 edges later, then pwr_req falls
  task automatic rail_back();
    #(period_ns * 0.41);
    pwr_req = 1;
    clocks(30);
    pwr_rail_good = 1;
    pmic_release();
  endtask

  // The two beats of a store stay together wherever the rail falls. The fall is swept
  // over six stores whose beats are taken on every other edge, and a load follows the
  // power-up.
  task automatic rail_store_split();
    int splits = 0;
    int address_before;
    int data_before;
    for (int offset = 0; offset < 32; offset++) begin
      for (int r = 0; r < 16; r++)
        generator.send(make_op(OP_LOAD, 0, r, immediate_source(), 9'd0, 9'd0, 32'h6000 + r));
      wait_quiet();

      // Six stores, address r k and data r k+1
      address_before = address_beats;
      data_before = data_beats;
      u_lsu.ready_by_test = 1;
      ready_alternate = 1;
      accept_log.delete();
      log_accepts = 1;
      for (int k = 0; k < 6; k++)
        generator.send(make_op(OP_STORE, 0, k, bank_source(k), bank_source(k + 1), 9'd0,
                               32'h0));
      while (accept_log.size() == 0)
        @(posedge clk);
      log_accepts = 0;
      clocks(offset);

      // The block acts on the fall at the third edge
      fork
        rail_lost(0, $sformatf("ON, %0d edges after the first store", offset));
        begin
          wait (pwr_rail_good === 1'b0);
          clocks(3);
          #(period_ns * 0.1);
          if (last_beat_address) begin
            splits++;
            $display("rail fell %0d edges after the first store, between the beats of a store",
                     offset);
          end
        end
      join
      ready_alternate = 0;
      u_lsu.ready_from_test = 1;
      rail_back();

      generator.send(make_op(OP_LOAD, 0, 20, immediate_source(), 9'd0, 9'd0, 32'h6100));
      wait_quiet();
      u_lsu.ready_by_test = 0;
      if (address_beats - address_before != data_beats - data_before)
        fail($sformatf("rail fell %0d edges after the first store: %0d address beats, %0d data beats",
                       offset, address_beats - address_before, data_beats - data_before));
    end
    if (splits == 0)
      fail("store split: no fall landed between the two beats of a store");
  endtask

  // A load owed across a rail loss must not overwrite a register written after it. The
  // MOV waits at issue for the return, so the return is sent 100 edges after the store
  // whether or not the store has left.
  task automatic rail_old_return();
    int returns_before;
    int waited = 0;
    u_lsu.hold_returns = 1;
    generator.send(make_op(OP_LOAD, 0, 9, immediate_source(), 9'd0, 9'd0, 32'h100));
    while (u_lsu.outstanding.size() == 0)
      @(posedge clk);
    clocks(5);
    rail_lost(0, "ON with a load owed");
    check_status(STATE_OFF, 1, "OFF with a load owed", idle_when_off());
    rail_back();

    generator.send(make_op(OP_MOV, 0, 9, immediate_source(), 9'd0, 9'd0, 32'h4040_0000));
    generator.send(make_op(OP_STORE, 0, 0, bank_source(9), immediate_source(), 9'd0,
                           32'h6500));
    clocks(100);
    returns_before = u_lsu.returns_taken;
    u_lsu.hold_returns = 0;
    while (u_lsu.returns_taken == returns_before && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (u_lsu.returns_taken == returns_before)
      fail("the load owed across the rail loss was not taken back");
    clocks(50);
    generator.send(make_op(OP_STORE, 0, 0, bank_source(9), immediate_source(), 9'd0,
                           32'h6501));
    wait_quiet();
  endtask

  // A beat that waits with lsu_ready 0 when the rail is lost stays on the port until it
  // is taken. The loads taken before the loss are answered once the state is ON, and the
  // block still completes work and drains for a normal power-down.
  task automatic rail_held_beat();
    logic [523:0] waiting;
    int waited = 0;
    u_lsu.hold_returns = 1;
    u_lsu.ready_by_test = 1;
    u_lsu.ready_from_test = 1;
    for (int k = 0; k < 3; k++)
      generator.send(make_op(OP_LOAD, 1, 10 + k, immediate_source(), 9'd0, 9'd0,
                             32'h6200 + k));
    while (u_lsu.outstanding.size() < 3)
      @(posedge clk);

    // Beats pile up behind lsu_ready 0
    u_lsu.ready_from_test = 0;
    generator.send(make_op(OP_LOAD, 1, 20, immediate_source(), 9'd0, 9'd0, 32'h6210));
    generator.send(make_op(OP_STORE, 1, 0, immediate_source(), immediate_source(), 9'd0,
                           32'h6220));
    generator.send(make_op(OP_LOAD, 1, 21, immediate_source(), 9'd0, 9'd0, 32'h6211));
    while (lsu_valid !== 1'b1)
      @(posedge clk);
    clocks(10);
    waiting = {lsu_data, lsu_tag, lsu_store, lsu_last};
    rail_lost(0, "ON with a beat waiting");
    check_status(STATE_OFF, 1, "OFF with a beat waiting", idle_when_off());
    if (lsu_valid !== 1'b1 || {lsu_data, lsu_tag, lsu_store, lsu_last} !== waiting)
      fail($sformatf("beat tag %h withdrawn after the rail was lost: lsu_valid %b",
                     waiting[11:2], lsu_valid));
    u_lsu.ready_from_test = 1;
    u_lsu.hold_returns = 0;
    clocks(10);
    rail_back();

    // Every owed load is taken once the state is ON
    while (u_lsu.outstanding.size() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (u_lsu.outstanding.size() > 0)
      fail($sformatf("%0d loads owed across the rail loss not taken after ON",
                     u_lsu.outstanding.size()));
    u_lsu.ready_by_test = 0;
    $display("after the rail loss with a beat waiting: %0d late beats, owed loads taken in %0d edges",
             stale_beats, waited);

    // Later work completes and a power-down drains
    traffic_stop = 0;
    random_traffic(200, 0, 3, 20, 25);
    wait_quiet();
    pmic_request_off();
    if (model.expected.size() != 0 || u_lsu.outstanding.size() != 0)
      fail($sformatf("OFF with %0d beats and %0d loads still due", model.expected.size(),
                     u_lsu.outstanding.size()));
    check_status(STATE_OFF, 1, "OFF after the drain", 1);
    generator.clear_registers();
    model.clear_registers();
    pmic_rail(0);
    clocks(20);
    pmic_rail(1);
    clocks(10);
    pmic_release();
    check_status(STATE_ON, 0, "ON after the drain", 1);
  endtask

  // The edges of a store's beats on the load-store port (Elko-ORF interface, section
  // Latency). From idle with lsu_ready at 1, a STORE accepted at edge a has its address beat
  // on the port after edge a + 5 and its data beat after a + 6, and a LOAD accepted at a + 1
  // has its beat after a + 7, whether source A of the store is an immediate or a uniform
  // register. Then the rail falls at each edge around a lone store's beats: the port shows
  // the store whole or not at all, and the sweep must give a fall between the store's two
  // beats on the port (address beat before the edge that enters OFF, data beat after it,
  // the address beat still after a + 5), a store lost whole and a store sent whole.
  task automatic store_beat_edges();
    logic [8:0] source_a;
    string names[3] = '{"an immediate", "an odd uniform register", "an even uniform register"};
    longint a;
    longint off_edge;
    int address;
    int data;
    int load;
    int between = 0;
    int lost = 0;
    int whole = 0;
    gap_percent = 0;
    u_lsu.ready_by_test = 1;
    u_lsu.ready_from_test = 1;
    for (int s = 0; s < 3; s++) begin
      source_a = (s == 0) ? immediate_source() : uniform_source(2 - s);
      wait_quiet();
      accept_log.delete();
      store_beat_log.delete();
      beat_cycle_log.delete();
      log_accepts = 1;
      log_store_beats = 1;
      log_beats = 1;
      generator.send(make_op(OP_STORE, 0, 0, source_a, immediate_source(), 9'd0,
                             32'h6400 + s));
      generator.send(make_op(OP_LOAD, 0, 24, immediate_source(), 9'd0, 9'd0, 32'h6410 + s));
      wait_quiet();
      log_accepts = 0;
      log_store_beats = 0;
      log_beats = 0;
      if (accept_log.size() != 2 || store_beat_log.size() != 2 || beat_cycle_log.size() != 1) begin
        fail($sformatf("store beat edges, source A %s: %0d operations accepted, %0d store beats, %0d load beats",
                       names[s], accept_log.size(), store_beat_log.size(), beat_cycle_log.size()));
        continue;
      end
      a = accept_log[0];
      address = int'(store_beat_log[0] - 1 - a);
      data = int'(store_beat_log[1] - 1 - a);
      load = int'(beat_cycle_log[0] - 1 - a);
      $display("store beat edges, source A %s: load accepted at a + %0d; address beat after a + %0d, data beat after a + %0d, load beat after a + %0d",
               names[s], int'(accept_log[1] - a), address, data, load);
      if (accept_log[1] != a + 1)
        fail($sformatf("store beat edges, source A %s: the load was accepted at a + %0d, not a + 1",
                       names[s], int'(accept_log[1] - a)));
      else if (address != 5 || data != 6 || load != 7)
        fail($sformatf("store beat edges, source A %s: beats after a + %0d, %0d and %0d, expected a + 5, 6 and 7",
                       names[s], address, data, load));
    end

    // The block acts on the fall at the third edge
    for (int offset = 0; offset < 8; offset++) begin
      wait_quiet();
      accept_log.delete();
      store_beat_log.delete();
      log_accepts = 1;
      log_store_beats = 1;
      generator.send(make_op(OP_STORE, 0, 0, immediate_source(), immediate_source(), 9'd0,
                             32'h6500 + offset));
      while (accept_log.size() == 0)
        @(posedge clk);
      log_accepts = 0;
      a = accept_log[0];
      clocks(offset);
      fork
        rail_lost(0, $sformatf("ON, %0d edges after a lone store", offset));
        begin
          wait (pwr_rail_good === 1'b0);
          clocks(3);
          #(period_ns * 0.1);
          off_edge = cycle - 1;
        end
      join
      log_store_beats = 0;
      if (store_beat_log.size() == 0) begin
        lost++;
        $display("rail fell %0d edges after a lone store: OFF entered at a + %0d, store lost",
                 offset, int'(off_edge - a));
      end else if (store_beat_log.size() != 2) begin
        fail($sformatf("rail fell %0d edges after a lone store: %0d of its beats on the port",
                       offset, store_beat_log.size()));
      end else begin
        address = int'(store_beat_log[0] - 1 - a);
        data = int'(store_beat_log[1] - 1 - a);
        $display("rail fell %0d edges after a lone store: OFF entered at a + %0d, address beat after a + %0d, data beat after a + %0d",
                 offset, int'(off_edge - a), address, data);
        if (a + address < off_edge && a + data >= off_edge) begin
          between++;
          if (address != 5)
            fail($sformatf("rail fell %0d edges after a lone store: address beat after a + %0d, expected a + 5",
                           offset, address));
        end else if (a + data < off_edge) begin
          whole++;
        end else begin
          fail($sformatf("rail fell %0d edges after a lone store: its beats came after OFF was entered at a + %0d",
                         offset, int'(off_edge - a)));
        end
      end
      rail_back();
    end
    u_lsu.ready_by_test = 0;
    $display("rail falls around a lone store: %0d between its beats, %0d lost whole, %0d sent whole",
             between, lost, whole);
    if (between == 0 || lost == 0 || whole == 0)
      fail("store beat edges: the rail falls did not give each of between, lost and whole");
  endtask

  task automatic rail_loss_cases();
    setup_uniforms(0, 3, 4);
    store_beat_edges();
    rail_store_split();
    rail_old_return();
    rail_held_beat();
  endtask

  // A return with no load outstanding meets a MOV to the same register, sent before the
  // MOV's result is in the buffer. Either value may stay, but once a store has shown one,
  // later stores must show it too. Nine results in warp 5 with their last reads then
  // push the MOV's entry out of the buffer before the register is stored again.
  task automatic stray_return_cases();
    int number;
    int returns_before;
    int waited;
    logic [31:0] value;
    logic [511:0] data;
    for (int r = 0; r < 64; r++)
      generator.send(make_op(OP_LOAD, 3, r, immediate_source(), 9'd0, 9'd0, 32'h6300 + r));
    wait_quiet();
    for (int edges = 0; edges <= 5; edges++)
      for (int attempt = 0; attempt < 4; attempt++) begin
        number = $urandom_range(63);
        value = normal_value();
        for (int t = 0; t < 16; t++)
          data[32*t +: 32] = normal_value();

        // The MOV, and the return a set number of edges after its acceptance
        accept_log.delete();
        log_accepts = 1;
        generator.send(make_op(OP_MOV, 3, number, immediate_source(), 9'd0, 9'd0, value));
        while (accept_log.size() == 0)
          @(posedge clk);
        log_accepts = 0;
        clocks(edges);
        returns_before = u_lsu.returns_taken;
        u_lsu.send_return({4'd3, 6'(number)}, data);
        waited = 0;
        while (u_lsu.returns_taken == returns_before && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (u_lsu.returns_taken == returns_before)
          fail($sformatf("return for w3 r%0d without a load not taken", number));
        model.open_register(3, number, data);
        $display("w3 r%0d: MOV %h, return %h in thread 0, %0d edges after the MOV", number,
                 value, data[31:0], edges);

        // Store, push the entry out, store again
        generator.send(make_op(OP_STORE, 3, 0, bank_source(number), immediate_source(), 9'd0,
                               32'h6400));
        for (int r = 0; r < 9; r++)
          generator.send(make_op(OP_MOV, 5, r, immediate_source(), 9'd0, 9'd0, normal_value()));
        for (int r = 0; r < 9; r++)
          generator.send(make_op(OP_STORE, 5, 0, immediate_source(), bank_source(r, 1), 9'd0,
                                 32'h6410 + r));
        generator.send(make_op(OP_STORE, 3, 0, bank_source(number), immediate_source(), 9'd0,
                               32'h6401));
        wait_quiet();
      end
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

    // Returns without an outstanding load against a MOV in flight
    stray_return_cases();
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
  bit          bound_expect_probe = 0;
  bit          bound_probe_missed = 0;
  bit          bound_checker = 0;

  task automatic expect_bound(logic [95:0] op, int max, bit slot, bit listed, string name,
                              bit probe = 0);
    bound_expect_probe = probe;
    bound_expect_op = op;
    bound_expect_max = max;
    bound_expect_slot = slot;
    bound_expect_listed = listed;
    bound_expect_name = name;
    bound_expect_count++;
  endtask

  // Review case L1. Four stores back to back, the first with its data in a bank, take the
  // six load-store queue credits faster than their beats return them. The fifth store,
  // whose address and data are even uniform registers, can then wait at T1 on its own
  // account, and the FMA behind it waits in the skid buffer. Once in the port register,
  // the FMA, which reads three sources from bank 0, must reach its inputs within 7 edges,
  // and the burst's beats must still leave one an edge.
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

  // Review case L6. Z reads three even uniform registers, so its own count is already 6
  // edges, and a register-port read that has waited four cycles takes the SRAM for one of
  // its reads. NOPs keep the SRAM busy ahead of it. Y, right ahead, reads two sources from
  // bank 1 and leaves P3 at the edge at which Z is written into the queue. Z is complete
  // after one P3 cycle but dispatches behind Y, 8 edges after its port register (the listed
  // miss latency_bound_in_order_wait).
  task automatic l6_case(int nops, int port_delay, bit listed, string what, bit probe = 0);
    int warp = 0;
    logic [95:0] w_op;
    logic [95:0] y_op;
    logic [95:0] z_op;
    logic [31:0] unused;
    int waited;

    generator.send(make_op(OP_MOV, warp, 4, immediate_source(), 9'd0, 9'd0, 32'h3F80_0000));
    generator.send(make_op(OP_MOV, warp, 8, immediate_source(), 9'd0, 9'd0, 32'h4000_0000));
    generator.send(make_op(OP_MOV, warp, 1, immediate_source(), 9'd0, 9'd0, 32'h4040_0000));
    generator.send(make_op(OP_MOV, warp, 5, immediate_source(), 9'd0, 9'd0, 32'h4080_0000));
    generator.send(make_op(OP_MOV, warp, 12, immediate_source(), 9'd0, 9'd0, 32'h40A0_0000));
    empty_buffer(warp);
    wait_quiet();

    w_op = make_op(OP_FMA, warp, 20, bank_source(4), bank_source(8), bank_source(12),
                   32'h3F80_0000);
    y_op = make_op(OP_FMA, warp, 21, uniform_source(6), bank_source(1), bank_source(5), 32'h0);
    z_op = make_op(OP_FMA, warp, 22, uniform_source(0), uniform_source(2), uniform_source(4),
                   32'h0);
    expect_bound(z_op, 8, 0, listed, what, probe);
    fork
      begin
        for (int n = 0; n < nops; n++)
          generator.send(make_op(OP_NOP, warp, 0, 9'd0, 9'd0, 9'd0, 32'(n)));
        generator.send(w_op);
        generator.send(y_op);
        generator.send(z_op);
      end
      begin
        clocks(port_delay);
        cfg_access(0, 12'(32*5 + 10), 32'h0, unused, waited);
      end
    join
    wait_quiet();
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

    // Whether Z gets 8 edges depends on where the register-port take lands against Z's
    // first read, and on Z meeting Y as Y leaves P3, which move with the phase of cfg_clk
    // against clk. NOP counts and offsets between the NOPs and the register-port read are
    // tried in turn until one gives the listed miss; every try must stay within 8 edges.
    // Without the bound checker (sign-off's bench) nothing judges the case, so it runs once.
    setup_uniforms(0, 0, 8);
    if (!bound_checker)
      l6_case(34, 21, 1, "L6");
    else begin
      bit found = 0;
      for (int nops = 34; nops >= 26 && !found; nops--)
        for (int offset = 10; offset <= 44 && !found; offset++) begin
          l6_case(nops, offset, 1, $sformatf("L6, %0d NOPs, offset %0d", nops, offset), 1);
          found = bound_probe_missed;
        end
      if (!found)
        fail("latency L6: no offset from 10 to 44 after 26 to 34 NOPs gave Z the listed miss");
    end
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
