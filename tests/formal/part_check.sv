// Partition: the collector's op register as the survivor loads it, and the top's credits
module part_check (
  input logic       clk,
  input logic       rst_n,
  input logic       iss_valid,
  input logic [2:0] iss_op,
  input logic       iss_credit,
  input logic       lsu_valid,
  input logic       lsu_pop,

  input logic       head_valid,
  input logic [2:0] head_op,
  input logic       p3_started,
  input logic       p3_slot,
  input logic [1:0] slot_busy,
  input logic       dispatch,
  input logic       dispatch_slot,
  input logic       p4_final,
  input logic       p4_slot
);

  localparam logic [2:0] OP_LOAD = 3'd5;
  localparam logic [2:0] OP_STORE = 3'd6;

  function automatic logic [3:0] beats_of(input logic [2:0] opcode);
    beats_of = (opcode == OP_LOAD) ? 4'd1 : (opcode == OP_STORE) ? 4'd2 : 4'd0;
  endfunction

  // First cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Top's credits, counted at the partition pins
  logic [2:0] issue_credits;
  logic [3:0] beat_credits;
  logic       beat_return;

  assign beat_return = lsu_pop && lsu_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_credits <= 3'd6;
      beat_credits <= 4'd6;
    end else begin
      issue_credits <= issue_credits - 3'(iss_valid) + 3'(iss_credit);
      beat_credits <= beat_credits - (iss_valid ? beats_of(iss_op) : 4'd0) + 4'(beat_return);
    end
  end

  // Assumptions
  logic reset_first;
  logic credits_held;

  assign reset_first = started || !rst_n;
  assign credits_held = !rst_n || !iss_valid
                        || (issue_credits != '0 && beat_credits >= beats_of(iss_op));

  // Survivor's op register
  logic [2:0] mutant_op [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (u_collector.fill_slot == slot) begin
        mutant_op[slot] <= u_collector.fill_op;
      end
    end
  end

  // The partition reads dispatch_op only while dispatch_ready is 1, so the survivor
  // changes nothing as long as both registers agree there
  logic op_kept;

  assign op_kept = !u_collector.dispatch_ready
                   || mutant_op[u_collector.dispatch_slot] == u_collector.dispatch_op;

  // Slot lemmas
  logic [1:0] ready;
  logic [2:0] op [2];
  logic       slot_state;
  logic       slot_order;
  logic       slot_ready;
  logic       older_dispatches;

  assign ready = u_collector.ready;
  assign op = u_collector.op;

  always_comb begin
    slot_state = !p3_started
                 || (head_valid && slot_busy[p3_slot] && op[p3_slot] == head_op && !ready[p3_slot]);
    for (int slot = 0; slot < 2; slot++) begin
      slot_state = slot_state && (!slot_busy[slot] || mutant_op[slot] == op[slot])
                   && (!ready[slot] || slot_busy[slot]);
    end
  end

  assign slot_order = (p3_slot == dispatch_slot || slot_busy[dispatch_slot])
                      && (p3_started || p3_slot == dispatch_slot || !slot_busy[p3_slot])
                      && (p3_slot != dispatch_slot || (!p3_started && slot_busy[p3_slot])
                          || !slot_busy[!p3_slot]);

  assign slot_ready = (!p3_started || p3_slot == dispatch_slot || ready[dispatch_slot])
                      && (p3_started || p3_slot == dispatch_slot || ready[dispatch_slot]
                          || (p4_final && p4_slot == dispatch_slot))
                      && (p3_started || p3_slot != dispatch_slot || !slot_busy[p3_slot]
                          || ready[p3_slot])
                      && (!p4_final || (!p3_started && p4_slot != p3_slot && slot_busy[p4_slot]
                                        && !ready[p4_slot]));

  // With both slots waiting and no operation started in P3, the older one dispatches now
  assign older_dispatches = p3_started || p3_slot != dispatch_slot || !slot_busy[p3_slot] || dispatch;

  // Credit lemmas
  logic [2:0] iq_count;
  logic [3:0] lsq_count;
  logic [3:0] iq_beats;
  logic [3:0] slot_beats;
  logic       credit_count;
  logic       credit_returned;

  assign iq_count = u_iq.u_queue.count;
  assign lsq_count = u_lsu_queue.count;

  // The opcode is the top field of a queue entry. The P3 operation is counted in the
  // queue, not in its slot.
  always_comb begin
    iq_beats = '0;
    for (int i = 0; i < 6; i++) begin
      if (i < iq_count) begin
        iq_beats = iq_beats + beats_of(u_iq.u_queue.entry[i][138:136]);
      end
    end
    slot_beats = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_busy[slot] && !(p3_started && p3_slot == slot)) begin
        slot_beats = slot_beats + beats_of(op[slot]);
      end
    end
  end

  assign credit_count = 6'(beat_credits) + 6'(lsq_count) + 6'(iq_beats) + 6'(slot_beats) == 6'd6
                        && 4'(issue_credits) + 4'(iq_count) + 4'(iss_credit) == 4'd6
                        && lsu_valid == (lsq_count != '0) && lsq_count <= 4'd6;

  // What the sequencer's job assumes of the partition
  assign credit_returned = (!iss_credit || issue_credits < 3'd6) && (!beat_return || beat_credits < 4'd6);

  // Both slots wait with a load or a store in the older one
  logic load_waits;
  logic store_waits;

  assign load_waits = !p3_started && p3_slot == dispatch_slot && slot_busy == 2'b11
                      && op[dispatch_slot] == OP_LOAD;
  assign store_waits = !p3_started && p3_slot == dispatch_slot && slot_busy == 2'b11
                       && op[dispatch_slot] == OP_STORE;

endmodule

bind orf_part part_check u_part_check (.*);
