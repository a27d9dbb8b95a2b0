// One-bit outputs of the netlists known from a few cycles after reset, from an unknown start
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_HALF = 455;
  localparam int CFG_HALF = 2500;
  localparam int OUTPUTS = 7;

  // Settling allowed after the resets fall, in clk cycles (two cfg_clk cycles)
  localparam int SETTLE = 11;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         op_valid = 1'bx;
  logic [95:0]  op_data = 'x;
  logic         cfg_req = 1'bx;
  logic         cfg_write = 1'bx;
  logic [11:0]  cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         pwr_req = 1'bx;
  logic         pwr_rail_good = 1'bx;
  logic         lsu_ready = 1'bx;
  logic         lr_valid = 1'bx;
  logic [511:0] lr_data = 'x;
  logic [9:0]   lr_tag = 'x;
  logic         scan_en = 1'bx;
  logic         scan_mode = 1'bx;
  logic [17:0]  scan_in = 'x;

  `include "bench.svh"

  always #CLK_HALF clk = ~clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  elko_orf dut (.*);

  wire [OUTPUTS-1:0] outputs = {op_ready, lr_ready, lsu_valid, lsu_store, lsu_last, cfg_ack, pwr_ack};
  string names [OUTPUTS] = '{"op_ready", "lr_ready", "lsu_valid", "lsu_store", "lsu_last", "cfg_ack",
                             "pwr_ack"};

  // Every one-bit output at every falling clk edge from SETTLE cycles after the resets fall
  bit watching = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  time first_bad [OUTPUTS];
  int ones [OUTPUTS];

  always @(negedge clk) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        automatic int bit_index = OUTPUTS - 1 - i;
        if ($isunknown(outputs[bit_index])) begin
          if (unknown[i] == 0)
            first_bad[i] = $time;
          unknown[i]++;
        end else if (outputs[bit_index]) begin
          ones[i]++;
        end
      end
    end
  end

  initial begin
    time asserted;

    // Unknown inputs for a while, then both resets and idle controls; data stays unknown
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    asserted = $time;
    op_valid = 1'b0;
    cfg_req = 1'b0;
    pwr_req = 1'b0;
    pwr_rail_good = 1'b1;
    lsu_ready = 1'b1;
    lr_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    repeat (SETTLE) @(negedge clk);
    watching = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Through RESTORE into ON
    repeat (100) @(negedge clk);
    watching = 1'b0;

    for (int i = 0; i < OUTPUTS; i++)
      check(unknown[i] == 0,
            $sformatf("%s: %0d samples from %0d ps after the resets fell, %0d unknown%s, %0d at 1",
                      names[i], samples, SETTLE * 2 * CLK_HALF, unknown[i],
                      unknown[i] ? $sformatf(" (first at %0t)", first_bad[i]) : "", ones[i]));
    check(op_ready === 1'b1 && lr_ready === 1'b1,
          "op_ready and lr_ready at 1 once out of reset");

    if (failed)
      $error("reset from unknown failed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
