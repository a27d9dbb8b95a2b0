// Load-store unit model: one word memory per thread, loads answered out of order
module orf_lsu_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lsu_valid,
  output logic         lsu_ready,
  input  logic [511:0] lsu_data,
  input  logic [9:0]   lsu_tag,
  input  logic         lsu_store,
  input  logic         lsu_last,
  output logic         lr_valid,
  input  logic         lr_ready,
  output logic [511:0] lr_data,
  output logic [9:0]   lr_tag
);
  timeunit 1ns;
  timeprecision 1ps;
  import orf_ref_model::*;

  typedef struct {
    logic [511:0] data;
    logic [9:0] tag;
    longint due;
  } load_t;

  orf_memory memory = new();

  // Behaviour, set by the test
  int ready_percent = 100;
  int delay_min = 18;
  int delay_max = 22;
  int return_percent = 100;
  bit hold_returns = 0;
  bit drop_all = 0;
  bit in_order = 0;

  // Driven by a test that sets the ready pattern itself
  bit ready_by_test = 0;
  bit ready_from_test = 0;

  load_t outstanding[$];
  logic [511:0] store_address;
  bit store_open = 0;
  longint cycle = 0;
  int loads_taken = 0;
  int returns_taken = 0;
  int errors = 0;

  initial begin
    lsu_ready = 0;
    lr_valid = 0;
    lr_data = '0;
    lr_tag = '0;
  end

  // A return that the test sends at a time of its choosing, with or without a load
  function void send_return(logic [9:0] tag, logic [511:0] data);
    load_t load;
    load.data = data;
    load.tag = tag;
    load.due = cycle;
    outstanding.push_back(load);
  endfunction

  function void protocol_error(string message);
    errors++;
    $display("ERROR at %0t: load-store port: %s", $time, message);
  endfunction

  always @(posedge clk) begin
    bit returned;
    load_t load;
    int ready_index[$];
    int pick;

    cycle++;
    ready_index.delete();
    returned = lr_valid && (lr_ready === 1'b1);
    if (returned)
      returns_taken++;

    // Reset drops outstanding loads and a store without its data beat, and so does the
    // test when the core loses its rail
    if (rst_n !== 1'b1 || drop_all) begin
      outstanding.delete();
      store_open = 0;
      lr_valid <= 0;
      drop_all = 0;
    end else begin

      // Beats
      if (lsu_valid === 1'b1 && lsu_ready) begin
        if (lsu_store && !lsu_last) begin
          if (store_open)
            protocol_error("store address beat while a store waits for its data beat");
          store_address = lsu_data;
          store_open = 1;
        end else if (lsu_store) begin
          if (!store_open)
            protocol_error("store data beat without its address beat");
          for (int t = 0; t < 16; t++)
            memory.write(t, store_address[32*t +: 32], lsu_data[32*t +: 32]);
          store_open = 0;
        end else begin
          if (store_open)
            protocol_error("load beat between the two beats of a store");
          store_open = 0;
          if (!lsu_last)
            protocol_error("load beat without lsu_last");
          for (int t = 0; t < 16; t++)
            load.data[32*t +: 32] = memory.read(t, lsu_data[32*t +: 32]);
          load.tag = lsu_tag;
          load.due = cycle + $urandom_range(delay_max, delay_min);
          outstanding.push_back(load);
          loads_taken++;
        end
      end

      // Returns, held until taken
      if (!lr_valid || returned) begin
        lr_valid <= 0;
        if (!hold_returns && $urandom_range(99) < return_percent) begin
          foreach (outstanding[k])
            if (outstanding[k].due <= cycle)
              ready_index.push_back(k);
          if (ready_index.size() > 0) begin
            if (in_order)
              pick = ready_index[0];
            else
              pick = ready_index[$urandom_range(ready_index.size() - 1)];
            lr_valid <= 1;
            lr_data <= outstanding[pick].data;
            lr_tag <= outstanding[pick].tag;
            outstanding.delete(pick);
          end
        end
      end
    end

    if (ready_by_test)
      lsu_ready <= ready_from_test;
    else
      lsu_ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
