// Latency bound of every operation, observed inside the RTL and bound into elko_orf
module orf_latency_bound (
  input logic              clk,
  input logic              reset_n,
  input logic              flush,
  input logic              part_rst_n,
  input logic              op_valid,
  input logic              op_ready,
  input logic [95:0]       op_data,
  input logic              head_valid,
  input logic              head_pop,
  input logic              spare_valid,
  input logic [15:0][63:0] pending,
  input logic              set_valid,
  input logic [9:0]        set_tag,
  input logic [3:0]        lsq_credits,
  input logic              queue_push,
  input logic [2:0]        queue_count,
  input logic              queue_pop,
  input logic              dispatch,
  input logic              dispatch_ready,
  input logic [2:0]        dispatch_op,
  input logic              buffer_full,
  input logic              forced_writeback,
  input logic [3:0]        forced_bank,
  input logic [2:0]        read_request,
  input logic [2:0]        read_grant,
  input logic [5:0]        read_bank
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BOUND = 7;
  localparam logic [2:0] PART_LOAD = 3'd5;
  localparam logic [2:0] PART_STORE = 3'd6;

  typedef struct {
    logic [95:0] op;
    longint      entered;
    longint      arrived;
    longint      left_p3;
    bit          pending;
    bit          no_room;
    bit          queue_taken;
    bit          bank_lost;
  } record_t;

  // Operations that reach the partitions, by issue order, and every accepted operation
  // that has not yet entered the port register (-1 for one that is dropped at issue)
  record_t records[longint];
  longint  waiting[$];
  longint  next_seen = 0;
  longint  next_arrival = 0;
  longint  next_leave = 0;
  longint  next_dispatch = 0;
  longint  just_entered = -1;
  longint  edge_count = 0;

  int checked = 0;
  int worst = 0;
  int violations = 0;
  int skipped_pending = 0;
  int skipped_queue = 0;
  int skipped_full = 0;
  int skipped_room = 0;
  int room_waits = 0;

  function automatic logic [2:0] bank_reads(logic [95:0] op);
    logic [2:0] reads;
    case (op[3:0])
      4'd1: reads = 3'b111;
      4'd2, 4'd6: reads = 3'b011;
      4'd3: reads = 3'b101;
      4'd4, 4'd5: reads = 3'b001;
      default: reads = 3'b000;
    endcase
    for (int s = 0; s < 3; s++)
      if (op[20 + 9*s +: 2] != 2'd0)
        reads[s] = 1'b0;
    return reads;
  endfunction

  // The scoreboard as T1 sees it in the operation's first cycle there, with the
  // destination set at the edge at which it entered
  function automatic bit is_pending(logic [3:0] warp, logic [5:0] register);
    return pending[warp][register] || (set_valid && set_tag == {warp, register});
  endfunction

  function automatic bit finds_pending(logic [95:0] op);
    logic [2:0] reads;
    reads = bank_reads(op);
    for (int s = 0; s < 3; s++)
      if (reads[s] && is_pending(op[7:4], op[14 + 9*s +: 6]))
        return 1;
    return op[3:0] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5} && is_pending(op[7:4], op[13:8]);
  endfunction

  // A load or store needs load-store queue credits for its beats at T1
  function automatic bit finds_no_room(logic [95:0] op);
    case (op[3:0])
      4'd5: return lsq_credits < 4'd1;
      4'd6: return lsq_credits < 4'd2;
      default: return 0;
    endcase
  endfunction

  function automatic bit read_lost();
    for (int s = 0; s < 3; s++)
      if (read_request[s] && !read_grant[s] && forced_bank[read_bank[2*s +: 2]])
        return 1;
    return 0;
  endfunction

  function automatic string describe(record_t entry);
    string lost;
    lost = entry.bank_lost ? ", a forced write-back took its bank in P3" : "";
    return $sformatf("queue at +%0d, P3 for %0d%s",
                     entry.arrived - entry.entered, entry.left_p3 - entry.arrived, lost);
  endfunction

  always @(posedge clk) begin
    record_t entry;
    longint number;
    int latency;
    edge_count++;

    if (reset_n !== 1'b1 || flush !== 1'b0 || part_rst_n !== 1'b1) begin
      records.delete();
      waiting.delete();
      next_seen = 0;
      next_arrival = 0;
      next_leave = 0;
      next_dispatch = 0;
      just_entered = -1;
    end else begin

      // Scoreboard and load-store queue credits in the first T1 cycle
      if (just_entered >= 0 && records.exists(just_entered)) begin
        records[just_entered].pending = finds_pending(records[just_entered].op);
        records[just_entered].no_room = finds_no_room(records[just_entered].op);
      end
      just_entered = -1;

      // Accepted at the operation port; NOP and reserved opcodes are dropped at issue
      if (op_valid === 1'b1 && op_ready === 1'b1) begin
        if (op_data[3:0] inside {[4'd1:4'd6]}) begin
          entry.op = op_data;
          entry.entered = -1;
          entry.arrived = -1;
          entry.left_p3 = -1;
          entry.pending = 0;
          entry.queue_taken = 0;
          entry.bank_lost = 0;
          records[next_seen] = entry;
          waiting.push_back(next_seen);
          next_seen++;
        end else begin
          waiting.push_back(-1);
        end
      end

      // Entered the port register, from the pins or from the skid buffer's second entry
      if ((head_valid !== 1'b1 || head_pop === 1'b1) && waiting.size() > 0 &&
          (spare_valid === 1'b1 || (op_valid === 1'b1 && op_ready === 1'b1))) begin
        number = waiting.pop_front();
        if (number >= 0 && records.exists(number)) begin
          records[number].entered = edge_count;
          just_entered = number;
        end
      end

      // A load or store took its load-store queue credits at T1, so it never waits for
      // room at dispatch
      if (dispatch_ready === 1'b1 && dispatch !== 1'b1 &&
          dispatch_op inside {PART_LOAD, PART_STORE}) begin
        room_waits++;
        $display("ERROR at %0t: latency bound: a load or store waits for load-store queue room at dispatch",
                 $time);
      end

      // Loaded into the FMA input registers or the load-store queue
      if (dispatch === 1'b1 && records.exists(next_dispatch)) begin
        entry = records[next_dispatch];
        records.delete(next_dispatch);
        next_dispatch++;
        latency = int'(edge_count - entry.entered);
        if (entry.pending)
          skipped_pending++;
        else if (entry.queue_taken)
          skipped_queue++;
        else if (buffer_full === 1'b1 && !(dispatch_op inside {PART_LOAD, PART_STORE}))
          skipped_full++;
        else if (entry.no_room)
          skipped_room++;
        else begin
          checked++;
          if (latency > worst)
            worst = latency;
          if (latency > BOUND) begin
            violations++;
            $display("ERROR at %0t: latency bound: op %h at its inputs %0d edges after it entered the port register (%s)",
                     $time, entry.op[40:0], latency, describe(entry));
          end
        end
      end

      // P3, the head of the instruction queue
      if (queue_count != 0 && forced_writeback === 1'b1 && read_lost() &&
          records.exists(next_leave))
        records[next_leave].bank_lost = 1;
      if (queue_pop === 1'b1 && records.exists(next_leave)) begin
        records[next_leave].left_p3 = edge_count;
        next_leave++;
      end

      // Written into the instruction queue, which the operation ahead may leave at this edge
      if (queue_push === 1'b1 && records.exists(next_arrival)) begin
        records[next_arrival].arrived = edge_count;
        records[next_arrival].queue_taken = (queue_count - 3'(queue_pop === 1'b1)) != 0;
        next_arrival++;
      end
    end
  end

  final begin
    $display("latency bound: %0d operations checked, worst %0d edges, %0d over %0d; not checked: %0d with a pending source or destination, %0d finding the queue busy, %0d finding the buffer full, %0d loads and stores finding too few load-store queue credits; %0d dispatch waits for load-store queue room",
             checked, worst, violations, BOUND, skipped_pending, skipped_queue, skipped_full,
             skipped_room, room_waits);
    assert (violations == 0 && room_waits == 0)
      else $error("latency bound: %0d operations over %0d edges, %0d dispatch waits for load-store queue room",
                  violations, BOUND, room_waits);
  end

endmodule

bind elko_orf orf_latency_bound u_latency_bound (
  .clk             (clk),
  .reset_n         (reset_n),
  .flush           (flush),
  .part_rst_n      (part_rst_n),
  .op_valid        (op_valid),
  .op_ready        (op_ready),
  .op_data         (op_data),
  .head_valid      (u_sequencer.u_skid.head_valid),
  .head_pop        (u_sequencer.u_skid.head_pop),
  .spare_valid     (u_sequencer.u_skid.spare_valid),
  .pending         (u_sequencer.u_scoreboard.pending),
  .set_valid       (u_sequencer.set_valid),
  .set_tag         (u_sequencer.set_tag),
  .lsq_credits     (u_sequencer.lsq_credits),
  .queue_push      (u_part0.u_iq.push),
  .queue_count     (u_part0.u_iq.u_queue.count),
  .queue_pop       (u_part0.u_iq.pop),
  .dispatch        (u_part0.u_collector.dispatch),
  .dispatch_ready  (u_part0.u_collector.dispatch_ready),
  .dispatch_op     (u_part0.u_collector.dispatch_op),
  .buffer_full     (u_part0.u_bypass_tags.full),
  .forced_writeback(u_part0.u_arbiter.writeback_forced),
  .forced_bank     (u_part0.u_arbiter.writeback_bank),
  .read_request    ({u_part0.u_arbiter.read_request[2], u_part0.u_arbiter.read_request[1],
                     u_part0.u_arbiter.read_request[0]}),
  .read_grant      ({u_part0.u_arbiter.read_grant[2], u_part0.u_arbiter.read_grant[1],
                     u_part0.u_arbiter.read_grant[0]}),
  .read_bank       ({u_part0.u_arbiter.read_bank[2], u_part0.u_arbiter.read_bank[1],
                     u_part0.u_arbiter.read_bank[0]})
);
