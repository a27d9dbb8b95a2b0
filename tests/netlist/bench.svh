// Top outputs and the pass/fail tally, shared by the netlist testbenches
wire          op_ready;
wire          cfg_ack;
wire  [31:0]  cfg_rdata;
wire          pwr_ack;
wire          lsu_valid;
wire  [511:0] lsu_data;
wire  [9:0]   lsu_tag;
wire          lsu_store;
wire          lsu_last;
wire          lr_ready;
wire  [17:0]  scan_out;

int passed = 0;
int failed = 0;

task automatic check(input bit ok, input string what);
  if (ok) begin
    passed++;
    $display("PASS %s", what);
  end else begin
    failed++;
    $display("FAIL %s", what);
  end
endtask
