// Issue sequencer (T1).
// The head of the port skid buffer is checked against the scoreboard (bank sources and
// destination), its uniform sources are read, and the operation is rewritten into a
// partition packet and loaded into the issue register while a partition credit is left.
// Uniform reads for the operation behind the head are made speculatively at the edge
// at which it may become the head, so an operation without conflicts issues one edge
// after its acceptance. NOP and reserved opcodes are counted and dropped.
// A load or store leaves T1 only when the partitions' load-store queues have room for its
// beats, counted with the beats of loads and stores already on their way, so that it never
// waits for room at dispatch and holds no younger operation there.
module orf_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             rail_off,
  input  logic             accept_enable_next,

  input  logic             op_valid,
  input  logic [95:0]      op_data,
  output logic             op_ready,

  output logic [1:0]       ureg_want,
  output logic [1:0][7:0]  ureg_address,
  output logic [1:0]       ureg_busy,
  output logic [1:0]       ureg_hold,
  input  logic [1:0]       ureg_granted,
  input  logic [1:0][31:0] ureg_data,

  input  logic             credit_return,
  input  logic             lsq_beat_return,
  input  logic             disp_valid,
  input  logic [9:0]       disp_tag,
  input  logic             load_done,
  input  logic [9:0]       load_done_tag,
  input  logic             load_sent,
  input  logic [9:0]       load_sent_tag,
  input  logic             load_returned,
  input  logic [9:0]       load_returned_tag,

  output logic [3:0]       iss_valid,
  output logic [3:0][2:0]  iss_op,
  output logic [3:0][3:0]  iss_warp,
  output logic [3:0][5:0]  iss_dest,
  output logic [3:0][2:0]  iss_src_bank,
  output logic [3:0][17:0] iss_src_reg,
  output logic [3:0][2:0]  iss_src_last,
  output logic [3:0][95:0] iss_src_value,

  output logic             issued,
  output logic             idle
);

  localparam logic [3:0] OP_FMA   = 4'd1;
  localparam logic [3:0] OP_MUL   = 4'd2;
  localparam logic [3:0] OP_ADD   = 4'd3;
  localparam logic [3:0] OP_MOV   = 4'd4;
  localparam logic [3:0] OP_LOAD  = 4'd5;
  localparam logic [3:0] OP_STORE = 4'd6;

  localparam logic [1:0] KIND_BANK    = 2'd0;
  localparam logic [1:0] KIND_UNIFORM = 2'd1;
  localparam logic [1:0] KIND_IMM     = 2'd2;

  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] PLUS_ONE   = 32'h3F80_0000;

  localparam logic [2:0] CREDITS = 3'd6;
  localparam logic [3:0] LSQ_BEATS = 4'd6;   // the partitions' load-store queue depth

  // Sources read by each opcode, bit s for source s
  function automatic logic [2:0] source_reads(input logic [3:0] opcode);
    case (opcode)
      OP_FMA:           source_reads = 3'b111;
      OP_MUL, OP_STORE: source_reads = 3'b011;
      OP_ADD:           source_reads = 3'b101;
      OP_MOV, OP_LOAD:  source_reads = 3'b001;
      default:          source_reads = 3'b000;
    endcase
  endfunction

  function automatic logic [8:0] source_field(input logic [95:0] op, input int s);
    source_field = op[14 + 9 * s +: 9];
  endfunction

  function automatic logic [2:0] uniform_sources(input logic [95:0] op);
    logic [2:0] reads;
    reads = source_reads(op[3:0]);
    for (int s = 0; s < 3; s++) begin
      uniform_sources[s] = reads[s] && (source_field(op, s)[7:6] == KIND_UNIFORM);
    end
  endfunction

  // First source of the mask that lives in uniform SRAM bank, one-hot
  function automatic logic [2:0] first_in_bank(input logic [2:0] mask, input logic [95:0] op,
                                               input logic bank);
    logic found;
    found = 1'b0;
    first_in_bank = '0;
    for (int s = 0; s < 3; s++) begin
      if (mask[s] && (source_field(op, s)[0] == bank) && !found) begin
        first_in_bank[s] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [2:0] in_bank(input logic [2:0] mask, input logic [95:0] op,
                                         input logic bank);
    for (int s = 0; s < 3; s++) begin
      in_bank[s] = mask[s] && (source_field(op, s)[0] == bank);
    end
  endfunction

  function automatic logic [7:0] bank_address(input logic [2:0] pick, input logic [95:0] op);
    logic [3:0] row;
    row = '0;
    for (int s = 0; s < 3; s++) begin
      if (pick[s])
        row = row | source_field(op, s)[4:1];
    end
    bank_address = {op[7:4], row};
  endfunction

  // T0 port register and skid buffer
  logic        head_valid;
  logic [95:0] head;
  logic        head_pop;
  logic        candidate_valid;
  logic [95:0] candidate;
  logic        spare_valid;
  logic [95:0] spare;
  logic        skid_empty;

  orf_port_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .accept_enable_next(accept_enable_next),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .head_pop(head_pop),
    .head_valid(head_valid),
    .head_data(head),
    .candidate_valid(candidate_valid),
    .candidate_data(candidate),
    .spare_valid(spare_valid),
    .spare_data(spare),
    .empty(skid_empty)
  );

  // Head fields
  logic [3:0]      opcode;
  logic [3:0]      warp;
  logic [5:0]      dest;
  logic [2:0][5:0] source_reg;
  logic [2:0][1:0] source_kind;
  logic [2:0]      source_last;
  logic [31:0]     immediate;
  logic [2:0]      reads;

  assign opcode    = head[3:0];
  assign warp      = head[7:4];
  assign dest      = head[13:8];
  assign immediate = head[95:64];
  assign reads     = source_reads(opcode);

  for (genvar s = 0; s < 3; s++) begin : g_field
    assign source_reg[s]  = head[14 + 9 * s +: 6];
    assign source_kind[s] = head[20 + 9 * s +: 2];
    assign source_last[s] = head[22 + 9 * s];
  end

  // Uniform reads
  logic [2:0]       read_done;
  logic [2:0]       fresh;
  logic [2:0][31:0] held_value;
  logic [2:0]       head_remaining;
  logic             serve_head;
  logic [1:0][2:0]  pick;
  logic [2:0]       read_mask;

  logic head_load;

  assign head_load      = !head_valid || head_pop;
  assign head_remaining = uniform_sources(head) & ~read_done;
  assign serve_head     = head_valid && (head_remaining != '0);

  for (genvar b = 0; b < 2; b++) begin : g_ureg
    logic [2:0] head_pick;
    logic [2:0] candidate_pick;
    logic [2:0] spare_pick;

    assign head_pick      = first_in_bank(head_remaining, head, b[0]);
    assign candidate_pick = first_in_bank(uniform_sources(candidate), candidate, b[0]);
    assign spare_pick     = first_in_bank(uniform_sources(spare), spare, b[0]);

    always_comb begin
      if (serve_head) begin
        pick[b]         = head_pick;
        ureg_want[b]    = (head_pick != '0);
        ureg_address[b] = bank_address(head_pick, head);
      end else begin
        pick[b]         = candidate_pick;
        ureg_want[b]    = candidate_valid && (candidate_pick != '0);
        ureg_address[b] = bank_address(candidate_pick, candidate);
      end
    end

    // The head is between two reads of this SRAM, from registers only
    assign ureg_hold[b] = serve_head && (head_pick != '0)
                          && ((read_done & in_bank(uniform_sources(head), head, b[0])) != '0);

    // Early and conservative form of the want, from registers and op_valid only, for the
    // register port's decision; an operation arriving from the pins may read either SRAM
    always_comb begin
      if (serve_head)
        ureg_busy[b] = (head_pick != '0);
      else if (spare_valid)
        ureg_busy[b] = (spare_pick != '0);
      else
        ureg_busy[b] = op_valid && op_ready;
    end
  end

  assign read_mask = (ureg_granted[0] ? pick[0] : 3'b000) | (ureg_granted[1] ? pick[1] : 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_done <= '0;
      fresh     <= '0;
    end else if (head_load) begin
      read_done <= read_mask;
      fresh     <= read_mask;
    end else if (serve_head) begin
      read_done <= read_done | read_mask;
      fresh     <= read_mask;
    end else begin
      fresh     <= '0;
    end
  end

  // Read data is on the SRAM output for one cycle only, so keep it
  logic [2:0][31:0] uniform_value;

  for (genvar s = 0; s < 3; s++) begin : g_hold
    assign uniform_value[s] = fresh[s] ? ureg_data[source_reg[s][0]] : held_value[s];

    always_ff @(posedge clk) begin
      if (fresh[s])
        held_value[s] <= ureg_data[source_reg[s][0]];
    end
  end

  // Scoreboard check against the head's row, with a bypass for the destination set at
  // the last edge, which reaches the table one edge later
  logic [63:0] pending_row;
  logic [3:0]  check_pending;
  logic [2:0]  bank_source;
  logic        writes_dest;
  logic        drop;
  logic        hazard;
  logic [2:0]  credits;
  logic [3:0]  lsq_credits;
  logic [1:0]  beats;
  logic        lsq_room;
  logic        send;
  logic        scoreboard_empty;
  logic        set_valid;
  logic [9:0]  set_tag;
  logic        result_clear_valid;
  logic [9:0]  result_clear_tag;
  logic        load_clear_valid;
  logic [9:0]  load_clear_tag;

  for (genvar s = 0; s < 3; s++) begin : g_check
    assign bank_source[s]   = reads[s] && (source_kind[s] == KIND_BANK);
    assign check_pending[s] = pending_row[source_reg[s]]
                              || (set_valid && set_tag == {warp, source_reg[s]});
  end
  assign check_pending[3] = pending_row[dest] || (set_valid && set_tag == {warp, dest});

  assign drop        = (opcode == 4'd0) || (opcode > OP_STORE);
  assign writes_dest = (opcode >= OP_FMA) && (opcode <= OP_LOAD);
  assign hazard      = ((bank_source & check_pending[2:0]) != '0) || (writes_dest && check_pending[3]);

  assign beats    = (opcode == OP_LOAD) ? 2'd1 : (opcode == OP_STORE) ? 2'd2 : 2'd0;
  assign lsq_room = lsq_credits >= {2'b00, beats};

  assign head_pop = head_valid && (drop || ((head_remaining == '0) && !hazard && (credits != '0)
                                            && lsq_room));
  assign send     = head_pop && !drop;
  assign issued   = head_pop;

  orf_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .rail_off(rail_off),
    .load_row(head_load),
    .load_from_spare(spare_valid),
    .spare_warp(spare[7:4]),
    .port_warp(op_data[7:4]),
    .head_warp(warp),
    .head_row(pending_row),
    .set_valid(set_valid),
    .set_tag(set_tag),
    .result_clear_valid(result_clear_valid),
    .result_clear_tag(result_clear_tag),
    .load_clear_valid(load_clear_valid),
    .load_clear_tag(load_clear_tag),
    .sent_valid(load_sent),
    .sent_tag(load_sent_tag),
    .returned_valid(load_returned),
    .returned_tag(load_returned_tag),
    .empty(scoreboard_empty)
  );

  // Scoreboard requests, registered. A result is released two edges after its dispatch
  // report arrives, so that the dependent operation reaches P3 after the result is in
  // the bypass buffer.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      set_valid          <= 1'b0;
      result_clear_valid <= 1'b0;
      load_clear_valid   <= 1'b0;
    end else begin
      set_valid          <= send && writes_dest;
      result_clear_valid <= disp_valid;
      load_clear_valid   <= load_done;
    end
    set_tag          <= {warp, dest};
    result_clear_tag <= disp_tag;
    load_clear_tag   <= load_done_tag;
  end

  // Partition credits
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      credits <= CREDITS;
    else
      credits <= credits - {2'b00, send} + {2'b00, credit_return};
  end

  // Load-store queue credits in beats: a load takes one and a store two when it issues, and
  // each beat that leaves the queues returns one at that edge
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      lsq_credits <= LSQ_BEATS;
    else
      lsq_credits <= lsq_credits - (send ? {2'b00, beats} : 4'd0) + {3'b000, lsq_beat_return};
  end

  // Packet
  logic [2:0]       packet_op;
  logic [2:0][31:0] packet_value;
  logic [2:0]       packet_last;

  always_comb begin
    case (opcode)
      OP_MOV:   packet_op = 3'd4;
      OP_LOAD:  packet_op = 3'd5;
      OP_STORE: packet_op = 3'd6;
      default:  packet_op = 3'd1;
    endcase
  end

  for (genvar s = 0; s < 3; s++) begin : g_value
    always_comb begin
      if (!reads[s]) begin
        if (opcode == OP_MUL && s == 2)
          packet_value[s] = MINUS_ZERO;
        else if (opcode == OP_ADD && s == 1)
          packet_value[s] = PLUS_ONE;
        else
          packet_value[s] = '0;
      end else begin
        case (source_kind[s])
          KIND_UNIFORM: packet_value[s] = uniform_value[s];
          KIND_IMM:     packet_value[s] = immediate;
          default:      packet_value[s] = '0;
        endcase
      end
    end
    assign packet_last[s] = bank_source[s] && source_last[s];
  end

  // Issue register, one copy per partition. Only the valid bit depends on the issue
  // decision; the fields load every cycle.
  for (genvar p = 0; p < 4; p++) begin : g_issue
    always_ff @(posedge clk) begin
      if (!rst_n || flush)
        iss_valid[p] <= 1'b0;
      else
        iss_valid[p] <= send;
    end

    always_ff @(posedge clk) begin
      iss_op[p]        <= packet_op;
      iss_warp[p]      <= warp;
      iss_dest[p]      <= dest;
      iss_src_bank[p]  <= bank_source;
      iss_src_reg[p]   <= {source_reg[2], source_reg[1], source_reg[0]};
      iss_src_last[p]  <= packet_last;
      iss_src_value[p] <= {packet_value[2], packet_value[1], packet_value[0]};
    end
  end

  assign idle = skid_empty && (iss_valid == '0) && (credits == CREDITS) && (lsq_credits == LSQ_BEATS)
                && scoreboard_empty && !set_valid && !result_clear_valid && !load_clear_valid;

endmodule
