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
  input logic [95:0]       head_data,
  input logic              spare_valid,
  input logic [15:0][63:0] pending,
  input logic              set_valid,
  input logic [9:0]        set_tag,
  input logic              beat_taken,
  input logic              queue_push,
  input logic [2:0]        queue_count,
  input logic              queue_pop,
  input logic              dispatch,
  input logic              dispatch_ready,
  input logic [2:0]        dispatch_op,
  input logic              buffer_full,
  input logic [7:0]        buffer_written,
  input logic [31:0]       buffer_bank,
  input logic              p3_alone,
  input logic              forced_writeback,
  input logic [3:0]        forced_bank,
  input logic [2:0]        read_request,
  input logic [2:0]        read_grant,
  input logic [5:0]        read_bank
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BOUND = 7;
  localparam int LSQ_BEATS = 6;
  localparam logic [2:0] PART_FMA = 3'd1;
  localparam logic [2:0] PART_MOV = 3'd4;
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
    bit          beside_leaving;
    bit          ready_seen;
    bit          full_when_ready;
    bit          bank_lost;
    bit          forced_at_start;
    bit          start_lost;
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

  // Load-store queue credits, counted here from issues and beats taken rather than read
  // from the sequencer
  int credits = LSQ_BEATS;

  int checked = 0;
  int worst = 0;
  int violations = 0;
  int listed = 0;
  int worst_listed = 0;
  int listed_order = 0;
  int skipped_pending = 0;
  int skipped_queue = 0;
  int skipped_full = 0;
  int skipped_room = 0;
  int room_waits = 0;
  int overdrawn = 0;

  // The bench's directed cases name one operation at a time, with the most edges that it
  // may take and how it must be judged. The bench sees only the ports, so this module
  // checks the case, and tells the bench only that it is there and whether a probe was
  // the listed miss.
  int expected_seen = 0;
  int expected_failed = 0;

  initial tb_elko_orf.bound_checker = 1;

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

  // Banks of the bank sources, buffer hits included
  function automatic logic [3:0] source_banks(logic [95:0] op);
    logic [2:0] reads;
    logic [1:0] number;
    logic [3:0] banks;
    reads = bank_reads(op);
    banks = '0;
    for (int s = 0; s < 3; s++)
      if (reads[s]) begin
        number = op[14 + 9*s +: 2] + op[5:4];
        banks[number] = 1'b1;
      end
    return banks;
  endfunction

  function automatic int beats(logic [95:0] op);
    case (op[3:0])
      4'd5: return 1;
      4'd6: return 2;
      default: return 0;
    endcase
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

  function automatic bit left_out(record_t entry);
    return entry.pending || entry.queue_taken || entry.full_when_ready || entry.no_room;
  endfunction

  // The two listed misses, each one edge over the bound. Case L2: a forced write-back
  // took a read in the operation's first P3 cycle while every written entry lay in its
  // banks. Case L6: an operation without bank reads arrived at the edge at which the one
  // ahead left P3, and dispatch in order held it behind that one's bank data.
  function automatic bit slot_freed_miss(record_t entry, int latency);
    return !left_out(entry) && entry.start_lost && latency == BOUND + 1;
  endfunction

  function automatic bit in_order_miss(record_t entry, int latency);
    return !left_out(entry) && !entry.start_lost && entry.beside_leaving &&
           bank_reads(entry.op) == '0 && latency == BOUND + 1;
  endfunction

  // A directed case of the bench: the operation must be judged by the bound, within the
  // bench's limit, started in the slot of a forcing dispatch where the case says so, and
  // counted as the listed miss exactly where the case expects it. A probe only has to
  // stay within the limit, and reports whether it was the listed miss.
  task automatic judge_expected(record_t entry, int latency);
    string problem;
    bit listed_miss;
    expected_seen++;
    listed_miss = slot_freed_miss(entry, latency) || in_order_miss(entry, latency);
    problem = "";
    tb_elko_orf.bound_probe_missed = listed_miss;
    if (tb_elko_orf.bound_expect_probe) begin
      if (latency > tb_elko_orf.bound_expect_max)
        problem = $sformatf("more than %0d edges", tb_elko_orf.bound_expect_max);
    end else if (left_out(entry))
      problem = $sformatf("the bound left it out (pending %0b, queue busy %0b, buffer full %0b, no room %0b)", entry.pending, entry.queue_taken, entry.full_when_ready, entry.no_room);
    else if (latency > tb_elko_orf.bound_expect_max)
      problem = $sformatf("more than %0d edges", tb_elko_orf.bound_expect_max);
    else if (tb_elko_orf.bound_expect_slot && !entry.forced_at_start)
      problem = "it did not start P3 in the slot of a forcing dispatch";
    else if (listed_miss != tb_elko_orf.bound_expect_listed)
      problem = listed_miss ? "it was counted as the listed miss" : "it was not counted as the listed miss";
    $display("latency bound: %s: op %h at its inputs %0d edges after it entered the port register%s",
             tb_elko_orf.bound_expect_name, entry.op[40:0], latency,
             problem == "" ? "" : {", ", problem});
    if (problem != "") begin
      expected_failed++;
      $display("ERROR at %0t: latency bound: %s: %s", $time, tb_elko_orf.bound_expect_name, problem);
    end
  endtask

  function automatic bit read_lost();
    for (int s = 0; s < 3; s++)
      if (read_request[s] && !read_grant[s] && forced_bank[read_bank[2*s +: 2]])
        return 1;
    return 0;
  endfunction

  function automatic bit written_only_in(logic [3:0] banks);
    for (int e = 0; e < 8; e++)
      if (buffer_written[e] && (buffer_bank[4*e +: 4] & banks) == '0)
        return 0;
    return 1;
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
        records[just_entered].no_room = credits < beats(records[just_entered].op);
      end
      just_entered = -1;

      // Accepted at the operation port; NOP and reserved opcodes are dropped at issue
      if (op_valid === 1'b1 && op_ready === 1'b1) begin
        if (op_data[3:0] inside {[4'd1:4'd6]}) begin
          entry = '{op: op_data, entered: -1, arrived: -1, left_p3: -1, default: 0};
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

      // Buffer state in the first cycle in which the operation is ready to dispatch
      if (dispatch_ready === 1'b1 && records.exists(next_dispatch) &&
          !records[next_dispatch].ready_seen) begin
        records[next_dispatch].ready_seen = 1;
        records[next_dispatch].full_when_ready = buffer_full === 1'b1 &&
                                                 dispatch_op inside {PART_FMA, PART_MOV};
      end

      // Loaded into the FMA input registers or the load-store queue
      if (dispatch === 1'b1 && records.exists(next_dispatch)) begin
        entry = records[next_dispatch];
        records.delete(next_dispatch);
        next_dispatch++;
        latency = int'(edge_count - entry.entered);
        if (tb_elko_orf.bound_expect_count > expected_seen && entry.op == tb_elko_orf.bound_expect_op)
          judge_expected(entry, latency);
        if (entry.pending)
          skipped_pending++;
        else if (entry.queue_taken)
          skipped_queue++;
        else if (entry.full_when_ready)
          skipped_full++;
        else if (entry.no_room)
          skipped_room++;
        else if (slot_freed_miss(entry, latency)) begin
          listed++;
          if (latency > worst_listed)
            worst_listed = latency;
          $display("latency bound at %0t: listed miss latency_bound_slot_freed, op %h at its inputs %0d edges after it entered the port register, every written buffer entry in its banks when it started P3",
                   $time, entry.op[40:0], latency);
        end else if (in_order_miss(entry, latency)) begin
          listed_order++;
          if (latency > worst_listed)
            worst_listed = latency;
          $display("latency bound at %0t: listed miss latency_bound_in_order_wait, op %h at its inputs %0d edges after it entered the port register, without bank reads, behind the operation that left P3 as it arrived",
                   $time, entry.op[40:0], latency);
        end else begin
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

      // P3, the head of the instruction queue. An operation that starts in the slot that
      // this cycle's dispatch frees does not read on its own.
      if (queue_count != 0 && forced_writeback === 1'b1 && p3_alone !== 1'b1 &&
          read_request != '0 && records.exists(next_leave))
        records[next_leave].forced_at_start = 1;
      if (queue_count != 0 && forced_writeback === 1'b1 && read_lost() &&
          records.exists(next_leave)) begin
        records[next_leave].bank_lost = 1;
        if (p3_alone !== 1'b1 && written_only_in(source_banks(records[next_leave].op)))
          records[next_leave].start_lost = 1;
      end
      if (queue_pop === 1'b1 && records.exists(next_leave)) begin
        records[next_leave].left_p3 = edge_count;
        next_leave++;
      end

      // Written into the instruction queue, which the operation ahead may leave at this edge
      if (queue_push === 1'b1 && records.exists(next_arrival)) begin
        records[next_arrival].arrived = edge_count;
        records[next_arrival].queue_taken = (queue_count - 3'(queue_pop === 1'b1)) != 0;
        records[next_arrival].beside_leaving = queue_count != 0 && queue_pop === 1'b1;
        next_arrival++;
      end
    end

    // Credits: a load takes one and a store two when it leaves T1, and each beat taken
    // from the partitions returns one at the edge that takes it
    if (reset_n !== 1'b1 || flush !== 1'b0) begin
      credits = LSQ_BEATS;
    end else begin
      if (head_valid === 1'b1 && head_pop === 1'b1)
        credits -= beats(head_data);
      if (credits < 0) begin
        overdrawn++;
        $display("ERROR at %0t: latency bound: a load or store left T1 without load-store queue credits for its beats",
                 $time);
        credits = 0;
      end
      credits += int'(beat_taken === 1'b1);
    end
  end

  final begin
    $display("latency bound: %0d operations checked, worst %0d edges, %0d over %0d; listed misses: latency_bound_slot_freed %0d, latency_bound_in_order_wait %0d, worst %0d edges; not checked: %0d with a pending source or destination, %0d finding the queue busy, %0d finding the buffer full, %0d loads and stores finding too few load-store queue credits; %0d dispatch waits for load-store queue room, %0d issues without credits",
             checked, worst, violations, BOUND, listed, listed_order, worst_listed, skipped_pending,
             skipped_queue, skipped_full, skipped_room, room_waits, overdrawn);
    assert (violations == 0 && room_waits == 0 && overdrawn == 0 && expected_failed == 0
            && expected_seen == tb_elko_orf.bound_expect_count)
      else $error("latency bound: %0d operations over %0d edges, %0d dispatch waits for load-store queue room, %0d issues without credits, %0d of %0d directed cases failed or not seen",
                  violations, BOUND, room_waits, overdrawn,
                  expected_failed + tb_elko_orf.bound_expect_count - expected_seen,
                  tb_elko_orf.bound_expect_count);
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
  .head_data       (u_sequencer.u_skid.head_data),
  .spare_valid     (u_sequencer.u_skid.spare_valid),
  .pending         (u_sequencer.u_scoreboard.pending),
  .set_valid       (u_sequencer.set_valid),
  .set_tag         (u_sequencer.set_tag),
  .beat_taken      (u_lsu.enter),
  .queue_push      (u_part0.u_iq.push),
  .queue_count     (u_part0.u_iq.u_queue.count),
  .queue_pop       (u_part0.u_iq.pop),
  .dispatch        (u_part0.u_collector.dispatch),
  .dispatch_ready  (u_part0.u_collector.dispatch_ready),
  .dispatch_op     (u_part0.u_collector.dispatch_op),
  .buffer_full     (u_part0.u_bypass_tags.full),
  .buffer_written  (u_part0.u_bypass_tags.written),
  .buffer_bank     ({u_part0.u_bypass_tags.bank[7], u_part0.u_bypass_tags.bank[6],
                     u_part0.u_bypass_tags.bank[5], u_part0.u_bypass_tags.bank[4],
                     u_part0.u_bypass_tags.bank[3], u_part0.u_bypass_tags.bank[2],
                     u_part0.u_bypass_tags.bank[1], u_part0.u_bypass_tags.bank[0]}),
  .p3_alone        (u_part0.p3_alone),
  .forced_writeback(u_part0.u_arbiter.writeback_forced),
  .forced_bank     (u_part0.u_arbiter.writeback_bank),
  .read_request    ({u_part0.u_arbiter.read_request[2], u_part0.u_arbiter.read_request[1],
                     u_part0.u_arbiter.read_request[0]}),
  .read_grant      ({u_part0.u_arbiter.read_grant[2], u_part0.u_arbiter.read_grant[1],
                     u_part0.u_arbiter.read_grant[0]}),
  .read_bank       ({u_part0.u_arbiter.read_bank[2], u_part0.u_arbiter.read_bank[1],
                     u_part0.u_arbiter.read_bank[0]})
);
