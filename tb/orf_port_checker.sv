// Port protocol assertions for Elko-ORF
module orf_port_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         op_valid,
  input logic         op_ready,
  input logic         lsu_valid,
  input logic         lsu_ready,
  input logic [511:0] lsu_data,
  input logic [9:0]   lsu_tag,
  input logic         lsu_store,
  input logic         lsu_last,
  input logic         lr_valid,
  input logic         lr_ready,
  input logic         cfg_req,
  input logic         cfg_ack,
  input logic         pwr_req,
  input logic         pwr_ack,
  input logic         pwr_rail_good,
  input logic         scan_mode,
  input logic [17:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  int edges = 0;
  bit beat_held = 0;
  logic [523:0] held_beat;
  logic cfg_ack_before = 0;
  logic cfg_req_before = 0;
  int request_low = 100;
  logic pwr_ack_before = 0;
  bit rail_lost = 0;
  bit store_open = 0;
  logic [9:0] store_tag;

  function void fail(string message);
    errors++;
    $display("ERROR at %0t: port check: %s", $time, message);
  endfunction

  // Main clock ports
  always @(posedge clk) begin
    edges++;

    if (rst_n !== 1'b1) begin
      if (op_valid === 1'b1 && op_ready !== 1'b0)
        fail("op_ready not 0 while rst_n is low");
      if (lr_valid === 1'b1 && lr_ready !== 1'b0)
        fail("lr_ready not 0 while rst_n is low");
      if (lsu_valid !== 1'b0)
        fail("lsu_valid not 0 while rst_n is low");
    end

    if (edges > 3) begin
      if ($isunknown({op_ready, lr_ready, lsu_valid, pwr_ack}))
        fail($sformatf("unknown control output: op_ready %b lr_ready %b lsu_valid %b pwr_ack %b",
                       op_ready, lr_ready, lsu_valid, pwr_ack));
      if (lsu_valid === 1'b1 && $isunknown({lsu_tag, lsu_store, lsu_last}))
        fail("unknown beat tag or flags while lsu_valid is 1");
      if (scan_mode === 1'b0 && scan_out !== 18'h0)
        fail($sformatf("scan_out %h while scan_mode is 0", scan_out));
    end

    // Nothing moves while powered down. A beat that waited when the rail was lost is
    // still sent, since a source must hold valid until the transfer.
    if (pwr_rail_good === 1'b0 && pwr_ack !== 1'b1)
      rail_lost = 1;
    else if (op_ready === 1'b1)
      rail_lost = 0;
    if (pwr_ack === 1'b1 && (op_ready !== 1'b0 || (lsu_valid !== 1'b0 && !rail_lost)))
      fail($sformatf("op_ready %b or lsu_valid %b while pwr_ack is 1", op_ready, lsu_valid));

    // pwr_ack answers pwr_req only; the synchronizers give it three edges of delay
    if (edges > 3 && pwr_ack === 1'b1 && pwr_ack_before !== 1'b1 && request_low > 4)
      fail("pwr_ack rose while pwr_req was 0");
    pwr_ack_before <= pwr_ack;
    request_low <= (pwr_req === 1'b1) ? 0 : request_low + 1;

    // A beat stays until it is taken, across a loss of the rail too. Only rst_n may
    // withdraw it, because it also resets the load-store unit.
    if (beat_held && rst_n === 1'b1) begin
      if (lsu_valid !== 1'b1)
        fail("lsu_valid fell before the beat was taken");
      else if ({lsu_data, lsu_tag, lsu_store, lsu_last} !== held_beat)
        fail("beat changed before it was taken");
    end
    beat_held <= (lsu_valid === 1'b1) && (lsu_ready !== 1'b1) && (rst_n === 1'b1);
    held_beat <= {lsu_data, lsu_tag, lsu_store, lsu_last};

    // The data beat of a store follows its address beat
    if (rst_n !== 1'b1) begin
      store_open = 0;
    end else if (lsu_valid === 1'b1 && lsu_ready === 1'b1) begin
      if (store_open && (lsu_store !== 1'b1 || lsu_last !== 1'b1 || lsu_tag !== store_tag))
        fail($sformatf("beat tag %h store %b last %b after the address beat of store tag %h",
                       lsu_tag, lsu_store, lsu_last, store_tag));
      store_open = (lsu_store === 1'b1) && (lsu_last === 1'b0);
      store_tag = lsu_tag;
    end
  end

  // Register port
  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1 && cfg_ack !== 1'b0)
      fail("cfg_ack not 0 while cfg_rst_n is low");
    if (cfg_rst_n === 1'b1 && cfg_ack === 1'b1 && cfg_ack_before === 1'b0 &&
        cfg_req_before !== 1'b1)
      fail("cfg_ack rose without cfg_req");
    if (cfg_rst_n === 1'b1 && cfg_ack === 1'b0 && cfg_ack_before === 1'b1 &&
        cfg_req_before === 1'b1 && cfg_req === 1'b1)
      fail("cfg_ack fell while cfg_req was still 1");
    cfg_ack_before <= cfg_ack;
    cfg_req_before <= cfg_req;
  end

  // Asynchronous reset assertion gates the ready outputs at once
  always @(negedge rst_n) begin
    #0.05;
    if (rst_n === 1'b0 && (op_ready !== 1'b0 || lr_ready !== 1'b0 || lsu_valid !== 1'b0))
      fail("op_ready, lr_ready or lsu_valid still 1 just after rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    #0.05;
    if (cfg_rst_n === 1'b0 && cfg_ack !== 1'b0)
      fail("cfg_ack still 1 just after cfg_rst_n fell");
  end

endmodule
