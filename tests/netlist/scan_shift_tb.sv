// Scan shift through every chain of the netlists at 100 MHz
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 18;
  localparam int HALF = 5000;
  localparam int PATTERN = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [17:0]  scan_in = '0;

  `include "bench.svh"

  always #HALF clk = ~clk;

  // Both clocks shift at 100 MHz in phase; functional inputs idle
  elko_orf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(clk),
    .cfg_rst_n(cfg_rst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(96'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pwr_req(1'b0),
    .pwr_rail_good(1'b1),
    .pwr_ack(pwr_ack),
    .lsu_valid(lsu_valid),
    .lsu_ready(1'b1),
    .lsu_data(lsu_data),
    .lsu_tag(lsu_tag),
    .lsu_store(lsu_store),
    .lsu_last(lsu_last),
    .lr_valid(1'b0),
    .lr_ready(lr_ready),
    .lr_data(512'b0),
    .lr_tag(10'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected length and inversion of each chain, traced in the layout databases
  int expected [CHAINS];
  bit inverting [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    foreach (expected[i])
      expected[i] = -1;
    while ($fscanf(file, "%d %d %d", chain, flops, parity) == 3) begin
      expected[chain] = flops;
      inverting[chain] = parity[0];
    end
    $fclose(file);
  end

  // Bits shifted in, one list a chain
  bit sent [CHAINS][$];
  int first_known [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int edges = 0;

  // Read scan_out after each edge, then present the next bit. From an unknown start,
  // a chain's output turns known at the edge that brings its first bit out, which
  // measures its length.
  initial begin
    int longest = 0;
    foreach (first_known[i])
      first_known[i] = -1;
    #1;
    foreach (expected[i])
      if (expected[i] > longest)
        longest = expected[i];

    for (int i = 0; i < CHAINS; i++) begin
      sent[i].push_back(1'($urandom));
      scan_in[i] = sent[i][0];
    end

    repeat (longest + PATTERN) begin
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i]))
          first_known[i] = edges;
        if (first_known[i] >= 0) begin
          automatic int length = first_known[i] + 1;
          compared[i]++;
          if (scan_out[i] !== (sent[i][edges - length + 1] ^ inverting[i])) begin
            if (wrong[i] == 0)
              $display("chain %0d: bit %0d came out as %b", i, edges - length + 1, scan_out[i]);
            wrong[i]++;
          end
        end
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][edges + 1];
      end
      edges++;
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic int length = first_known[i] + 1;
      check(first_known[i] >= 0 && length == expected[i],
            $sformatf("chain %0d: %0d flops shifted, %0d expected", i, length, expected[i]));
      check(compared[i] >= PATTERN && wrong[i] == 0,
            $sformatf("chain %0d: %0d bits out, %0d wrong, %s", i, compared[i], wrong[i],
                      inverting[i] ? "inverted" : "not inverted"));
    end

    if (failed)
      $error("scan shift failed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
