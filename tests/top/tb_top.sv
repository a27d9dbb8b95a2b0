// Directed checks of the top level: power cycle, register port, resets, operations
`timescale 1ps / 1ps

module tb_top;

  localparam int CLK_HALF = 455;
  localparam int CFG_HALF = 2500;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [95:0]  op_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         pwr_req = 1'b0;
  logic         pwr_rail_good = 1'b1;
  logic         pwr_ack;
  logic         lsu_valid;
  logic         lsu_ready = 1'b1;
  logic [511:0] lsu_data;
  logic [9:0]   lsu_tag;
  logic         lsu_store;
  logic         lsu_last;
  logic         lr_valid = 1'b0;
  logic         lr_ready;
  logic [511:0] lr_data = '0;
  logic [9:0]   lr_tag = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  elko_orf dut (.*);

  always #CLK_HALF clk = ~clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Edge count and port monitors
  int edge_count = 0;
  int accept_edge [$];
  int issue_edge [$];
  logic [12:0] issue_key [$];
  int lr_accept_edge [$];
  logic [524:0] beats [$];
  int beat_edge [$];
  int handshake_in_reset = 0;

  always @(posedge clk) begin
    edge_count++;
    if (op_valid && op_ready)
      accept_edge.push_back(edge_count);
    if (dut.iss_valid[0]) begin
      issue_edge.push_back(edge_count - 1);
      issue_key.push_back({dut.iss_op[0], dut.iss_warp[0], dut.iss_dest[0]});
    end
    if (lr_valid && lr_ready)
      lr_accept_edge.push_back(edge_count);
    if (lsu_valid && lsu_ready) begin
      beats.push_back({1'b1, lsu_last, lsu_store, lsu_tag, lsu_data});
      beat_edge.push_back(edge_count);
    end
    if (!rst_n && ((op_valid && op_ready) || (lr_valid && lr_ready) || (lsu_valid && lsu_ready)))
      handshake_in_reset++;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_req && cfg_ack)
      handshake_in_reset++;
  end

  function automatic int issue_of(input logic [2:0] op, input logic [3:0] warp, input logic [5:0] dest);
    for (int i = issue_edge.size() - 1; i >= 0; i--) begin
      if (issue_key[i] == {op, warp, dest})
        return issue_edge[i];
    end
    return -1;
  endfunction

  // Operation encoding
  localparam logic [1:0] BANK = 2'd0;
  localparam logic [1:0] UNIF = 2'd1;
  localparam logic [1:0] IMM  = 2'd2;

  function automatic logic [8:0] src(input logic [1:0] kind, input logic [5:0] register,
                                     input logic last = 1'b0);
    return {last, kind, register};
  endfunction

  function automatic logic [95:0] op(input logic [3:0] opcode, input logic [3:0] warp,
                                     input logic [5:0] dest, input logic [8:0] a,
                                     input logic [8:0] b = '0, input logic [8:0] c = '0,
                                     input logic [31:0] immediate = '0);
    return {immediate, 23'd0, c, b, a, dest, warp, opcode};
  endfunction

  task automatic send(input logic [95:0] operation);
    @(negedge clk);
    op_data  = operation;
    op_valid = 1'b1;
    while (!op_ready)
      @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic return_load(input logic [9:0] tag, input logic [511:0] data);
    @(negedge clk);
    lr_tag   = tag;
    lr_data  = data;
    lr_valid = 1'b1;
    while (!lr_ready)
      @(negedge clk);
    @(posedge clk);
    @(negedge clk);
    lr_valid = 1'b0;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Register port
  task automatic cfg_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read, output bit ok);
    int timeout;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    timeout = 0;
    while (!cfg_ack && timeout < 40) begin
      @(negedge cfg_clk);
      timeout++;
    end
    read = cfg_rdata;
    ok = cfg_ack;
    cfg_req = 1'b0;
    timeout = 0;
    while (cfg_ack && timeout < 40) begin
      @(negedge cfg_clk);
      timeout++;
    end
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    cfg_access(1'b0, address, '0, data, ok);
    check(ok, $sformatf("register read 0x%03h acknowledged", address));
  endtask

  task automatic cfg_write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    cfg_access(1'b1, address, data, unused, ok);
    check(ok, $sformatf("register write 0x%03h acknowledged", address));
  endtask

  task automatic wait_ready(output int edges, input int limit = 200);
    int start;
    start = edge_count;
    while (!op_ready && edge_count - start < limit)
      @(negedge clk);
    edges = edge_count - start;
  endtask

  task automatic expect_beat(input logic [9:0] tag, input logic store, input logic last,
                             input logic [511:0] data, input string name);
    int timeout;
    timeout = 0;
    while (beats.size() == 0 && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    if (beats.size() == 0) begin
      check(1'b0, {name, " beat arrives"});
    end else begin
      logic [524:0] beat;
      beat = beats.pop_front();
      check(beat[521:512] == tag && beat[522] == store && beat[523] == last,
            {name, " beat tag and flags"});
      check(beat[511:0] == data, $sformatf("%s beat data (word 0 0x%08h, expected 0x%08h)",
                                           name, beat[31:0], data[31:0]));
    end
  endtask

  function automatic logic [511:0] splat(input logic [31:0] word);
    return {16{word}};
  endfunction

  // Stores with immediate sources, one accepted per edge, each leaving two beats
  task automatic send_stores(input int count, input logic [3:0] warp);
    int accepted;
    for (int i = 0; i < count; i++) begin
      accepted = accept_edge.size();
      op_data  = op(4'd6, warp, 6'(i), src(IMM, 0), src(IMM, 0), '0, 32'h200 + i);
      op_valid = 1'b1;
      while (accept_edge.size() == accepted)
        @(negedge clk);
    end
    op_valid = 1'b0;
  endtask

  task automatic expect_stores(input int count, input logic [3:0] warp, input string name);
    for (int i = 0; i < count; i++) begin
      expect_beat({warp, 6'(i)}, 1'b1, 1'b0, splat(32'h200 + i), {name, " address"});
      expect_beat({warp, 6'(i)}, 1'b1, 1'b1, splat(32'h200 + i), {name, " data"});
    end
  endtask

  localparam logic [31:0] F_HALF  = 32'h3F00_0000;
  localparam logic [31:0] F_ONE   = 32'h3F80_0000;
  localparam logic [31:0] F_TWO   = 32'h4000_0000;
  localparam logic [31:0] F_THREE = 32'h4040_0000;
  localparam logic [31:0] F_FIVE  = 32'h40A0_0000;

  // Power monitors
  int reset_cycles_in_restore = 0;
  int clamp_before_release = 0;

  always @(posedge clk) begin
    if (dut.power_state == 2'd3 && !dut.part_rst_n && dut.part_clock_enable)
      reset_cycles_in_restore++;
    if (dut.clamp_open[0] && !dut.part_rst_n)
      clamp_before_release++;
  end

  // Sequence
  logic [31:0] data;
  logic [511:0] load_data;
  int edges;
  int first;
  int release_edge;

  initial begin
    for (int t = 0; t < 16; t++)
      load_data[32 * t +: 32] = 32'h100 + t;

    // Reset and power-up through RESTORE
    wait_clk(6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_edge = edge_count;
    wait_ready(edges);
    check(op_ready && edges >= 20, $sformatf("operations accepted %0d edges after reset", edges));
    check(pwr_ack == 1'b0, "pwr_ack low in ON");
    check(reset_cycles_in_restore == 16, $sformatf("partition reset %0d cycles", reset_cycles_in_restore));
    check(clamp_before_release == 0, "clamps open only after the partition reset");

    // Register port
    cfg_read(12'h800, data);
    check(data == 32'h454C_4B01, "ID");
    cfg_read(12'h804, data);
    check(data == 32'h0000_0028, $sformatf("STATUS in ON 0x%08h", data));
    cfg_write_reg(12'h005, F_THREE);
    cfg_write_reg(12'h004, F_FIVE);
    cfg_write_reg(12'h002, F_TWO);
    cfg_write_reg(12'h006, F_HALF);
    cfg_read(12'h005, data);
    check(data == F_THREE, "uniform register read back");
    cfg_read(12'h004, data);
    check(data == F_FIVE, "second uniform register read back");
    cfg_write_reg(12'h808, 32'd0);
    cfg_read(12'h808, data);
    check(data == 32'd0, "ISSUED written");
    cfg_read(12'h7F0, data);
    check(data == 32'd0, "unmapped address reads 0");

    // Operations end to end
    send(op(4'd4, 4'd0, 6'd1, src(IMM, 0), '0, '0, F_TWO));
    send(op(4'd4, 4'd0, 6'd2, src(UNIF, 5)));
    send(op(4'd1, 4'd0, 6'd3, src(BANK, 1), src(BANK, 2), src(IMM, 0), F_ONE));
    send(op(4'd6, 4'd0, 6'd0, src(BANK, 3), src(UNIF, 4)));
    send(op(4'd2, 4'd0, 6'd4, src(BANK, 3), src(IMM, 0), '0, F_TWO));
    send(op(4'd3, 4'd0, 6'd5, src(BANK, 4), '0, src(UNIF, 5)));
    send(op(4'd6, 4'd0, 6'd0, src(BANK, 5, 1'b1), src(IMM, 0), '0, 32'h1234_5678));
    send(op(4'd0, 4'd0, 6'd0, '0));
    send(op(4'd1, 4'd0, 6'd8, src(UNIF, 2), src(UNIF, 4), src(UNIF, 6)));
    send(op(4'd6, 4'd0, 6'd0, src(BANK, 8), src(BANK, 8)));

    expect_beat({4'd0, 6'd0}, 1'b1, 1'b0, splat(32'h40E0_0000), "FMA store address");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b1, splat(F_FIVE), "uniform store data");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b0, splat(32'h4188_0000), "MUL then ADD");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b1, splat(32'h1234_5678), "immediate store data");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b0, splat(32'h4128_0000), "three uniform sources");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b1, splat(32'h4128_0000), "three uniform sources data");

    first = issue_of(3'd4, 4'd0, 6'd1);
    check(first == accept_edge[0] + 1, $sformatf("issue one edge after acceptance (%0d, %0d)",
                                                   accept_edge[0], first));
    edges = issue_of(3'd1, 4'd0, 6'd3) - issue_of(3'd4, 4'd0, 6'd2);
    check(edges == 6, $sformatf("dependent issues 6 edges after its producer (%0d)", edges));
    edges = issue_of(3'd1, 4'd0, 6'd8) - accept_edge[8];
    check(edges == 3, $sformatf("three uniform sources in one SRAM add two edges (%0d)", edges));

    // Load and load-to-use
    send(op(4'd5, 4'd0, 6'd6, src(BANK, 1)));
    send(op(4'd4, 4'd0, 6'd7, src(BANK, 6)));
    expect_beat({4'd0, 6'd6}, 1'b0, 1'b1, splat(F_TWO), "load address");
    wait_clk(3);
    return_load({4'd0, 6'd6}, load_data);
    send(op(4'd6, 4'd0, 6'd0, src(BANK, 7), src(BANK, 6)));
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b0, load_data, "loaded value moved");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b1, load_data, "loaded value");
    edges = issue_of(3'd4, 4'd0, 6'd7) - lr_accept_edge[lr_accept_edge.size() - 1];
    check(edges <= 6 && edges > 0, $sformatf("load to use %0d edges", edges));

    wait_clk(20);
    cfg_read(12'h808, data);
    check(data == 32'd13, $sformatf("ISSUED counts accepted operations (%0d)", data));

    // One return per cycle with lr_valid held high
    first = lr_accept_edge.size();
    @(negedge clk);
    lr_valid = 1'b1;
    for (int i = 0; i < 12; i++) begin
      lr_tag  = {4'd5, 6'(i)};
      lr_data = splat(32'(i));
      @(negedge clk);
      while (!lr_ready)
        @(negedge clk);
    end
    lr_valid = 1'b0;
    edges = lr_accept_edge[lr_accept_edge.size() - 1] - lr_accept_edge[first];
    check(lr_accept_edge.size() - first == 12 && edges == 11,
          $sformatf("twelve returns in %0d edges", edges + 1));
    wait_clk(10);
    check(beats.size() == 0, "returns leave no beats");

    // Beats leave one per edge with lsu_ready high
    beat_edge.delete();
    @(negedge clk);
    send_stores(8, 4'd2);
    wait_clk(40);
    check(beat_edge.size() == 16 && beat_edge[15] - beat_edge[0] == 15,
          $sformatf("sixteen beats in %0d edges", beat_edge[beat_edge.size() - 1] - beat_edge[0] + 1));
    expect_stores(8, 4'd2, "streamed store");

    // No beat lost or repeated while lsu_ready stalls the port
    fork
      send_stores(8, 4'd3);
      for (int k = 0; k < 80; k++) begin
        lsu_ready = (k % 5) < 2;
        @(negedge clk);
      end
    join
    lsu_ready = 1'b1;
    wait_clk(10);
    check(beats.size() == 16, $sformatf("%0d beats under back-pressure", beats.size()));
    expect_stores(8, 4'd3, "stalled store");

    // DRAIN back to ON while a load is outstanding
    send(op(4'd5, 4'd1, 6'd9, src(IMM, 0), '0, '0, 32'h55));
    expect_beat({4'd1, 6'd9}, 1'b0, 1'b1, splat(32'h55), "outstanding load");
    pwr_req = 1'b1;
    wait_clk(12);
    cfg_read(12'h804, data);
    check(data[1:0] == 2'd1 && !op_ready && !pwr_ack, "DRAIN waits for the outstanding load");
    pwr_req = 1'b0;
    wait_ready(edges);
    check(op_ready && dut.power_state == 2'd0, "DRAIN returns to ON when pwr_req falls");
    return_load({4'd1, 6'd9}, load_data);

    // Full power cycle
    reset_cycles_in_restore = 0;
    pwr_req = 1'b1;
    edges = 0;
    while (!pwr_ack && edges < 200) begin
      @(negedge clk);
      edges++;
    end
    check(pwr_ack && !op_ready && !lr_ready && !lsu_valid, "OFF acknowledged with ports closed");
    check(!dut.clamp_open[0] && !dut.part_clock_enable && !dut.part_rst_n, "OFF clamps, clocks, reset");
    cfg_read(12'h804, data);
    check(data[2:0] == 3'b110 && data[4], $sformatf("STATUS in OFF 0x%08h", data));
    pwr_rail_good = 1'b0;
    wait_clk(30);
    check(pwr_ack && dut.power_state == 2'd2, "OFF holds while the rail is down");
    pwr_rail_good = 1'b1;
    wait_clk(5);
    pwr_req = 1'b0;
    edges = 0;
    while (pwr_ack && edges < 100) begin
      @(negedge clk);
      edges++;
    end
    check(!pwr_ack && dut.power_state == 2'd0, "pwr_ack falls on entry to ON");
    check(reset_cycles_in_restore == 16, $sformatf("partition reset %0d cycles in RESTORE",
                                                   reset_cycles_in_restore));
    check(clamp_before_release == 0, "clamps open only after the partition reset");
    send(op(4'd4, 4'd0, 6'd1, src(UNIF, 5)));
    send(op(4'd6, 4'd0, 6'd0, src(BANK, 1), src(IMM, 0), '0, 32'h77));
    cfg_write_reg(12'h045, F_ONE);
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b0, splat(F_THREE), "uniform register kept over a power cycle");
    expect_beat({4'd0, 6'd0}, 1'b1, 1'b1, splat(32'h77), "operations after a power cycle");

    // Rail-good falling in RESTORE
    pwr_req = 1'b1;
    while (!pwr_ack)
      @(negedge clk);
    pwr_req = 1'b0;
    while (dut.power_state != 2'd3)
      @(negedge clk);
    wait_clk(5);
    pwr_rail_good = 1'b0;
    edges = 0;
    while (dut.power_state != 2'd2 && edges < 10) begin
      @(negedge clk);
      edges++;
    end
    check(dut.power_state == 2'd2 && !dut.clamp_open[0] && edges <= 3,
          $sformatf("rail-good falling in RESTORE enters OFF after %0d edges", edges));
    wait_clk(10);
    pwr_rail_good = 1'b1;
    wait_ready(edges);
    check(op_ready && !pwr_ack, "RESTORE again after the rail returns");

    // Reset of clk alone, in mid-traffic, with a register access waiting
    fork
      begin
        for (int i = 0; i < 40; i++)
          send(op(4'd4, 4'd3, 6'(i), src(IMM, 0), '0, '0, 32'(i)));
      end
      begin
        wait_clk(15);
        #300;
        rst_n = 1'b0;
        #1;
        check(!op_ready && !lr_ready && !lsu_valid, "ready and valid fall with rst_n");
        wait_clk(4);
        fork
          cfg_write_reg(12'h1E3, 32'hCAFE_0001);
        join_none
        wait_clk(30);
        rst_n = 1'b1;
        release_edge = edge_count;
      end
    join
    check(accept_edge.size() > 0 && accept_edge[accept_edge.size() - 1] - release_edge >= 20,
          "first operation after reset accepted after RESTORE");
    wait_clk(300);
    cfg_read(12'h1E3, data);
    check(data == 32'hCAFE_0001, "register write across a clk reset");
    check(handshake_in_reset == 0, "no transfer while a reset pin is low");

    // Reset of cfg_clk alone, in mid-access
    beats.delete();
    fork
      begin
        logic [31:0] unused;
        bit ok;
        cfg_access(1'b0, 12'h800, '0, unused, ok);
      end
      begin
        @(posedge cfg_clk);
        @(posedge cfg_clk);
        #700;
        cfg_rst_n = 1'b0;
        #1;
        check(!cfg_ack, "cfg_ack low with cfg_rst_n");
        send(op(4'd6, 4'd4, 6'd0, src(IMM, 0), src(IMM, 0), '0, 32'h99));
        @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    expect_beat({4'd4, 6'd0}, 1'b1, 1'b0, splat(32'h99), "operations during a cfg_clk reset");
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    cfg_read(12'h800, data);
    check(data == 32'h454C_4B01, "first access after a cfg_clk reset");
    check(handshake_in_reset == 0, "no transfer while a reset pin is low");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top checks failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
