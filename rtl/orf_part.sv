// Partition of the operand register file: queue, bypass buffer, banks, collectors and lanes.
// The queue head (P3) matches its bank sources against the buffer and requests the banks
// for the misses. Collected operations dispatch in order (P5) to the FMA lanes, whose
// results return to the buffer four edges later, or to the load-store queue.
module orf_part #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic                iss_valid,
  input  logic [2:0]          iss_op,
  input  logic [3:0]          iss_warp,
  input  logic [5:0]          iss_dest,
  input  logic [2:0]          iss_src_bank,
  input  logic [17:0]         iss_src_reg,
  input  logic [2:0]          iss_src_last,
  input  logic [95:0]         iss_src_value,
  output logic                iss_credit,

  output logic                disp_valid,
  output logic [9:0]          disp_tag,

  output logic                lsu_valid,
  output logic [LANES*32-1:0] lsu_data,
  output logic [9:0]          lsu_tag,
  output logic                lsu_store,
  output logic                lsu_last,
  input  logic                lsu_pop,

  input  logic                lr_valid,
  input  logic [LANES*32-1:0] lr_data,
  input  logic [9:0]          lr_tag,
  output logic                lr_credit,
  output logic [9:0]          lr_done_tag,

  output logic                idle
);

  localparam int ENTRIES = 8;
  // Load-store queue beats; the sequencer's load-store credits count the same number
  localparam int LSQ_DEPTH = 6;
  localparam int SRAMS = (LANES + 1) / 2;
  localparam logic [2:0] OP_FMA = 3'd1;
  localparam logic [2:0] OP_MOV = 3'd4;
  localparam logic [2:0] OP_LOAD = 3'd5;
  localparam logic [2:0] OP_STORE = 3'd6;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Instruction queue
  logic        head_valid;
  logic [2:0]  head_op;
  logic [3:0]  head_warp;
  logic [5:0]  head_dest;
  logic [2:0]  head_src_bank;
  logic [17:0] head_src_reg;
  logic [2:0]  head_src_last;
  logic [95:0] head_src_value;
  logic [5:0]  head_src_bank_number;
  logic        p3_leave;

  orf_iq u_iq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .push                 (iss_valid),
    .push_op              (iss_op),
    .push_warp            (iss_warp),
    .push_dest            (iss_dest),
    .push_src_bank        (iss_src_bank),
    .push_src_reg         (iss_src_reg),
    .push_src_last        (iss_src_last),
    .push_src_value       (iss_src_value),
    .pop                  (p3_leave),
    .head_valid           (head_valid),
    .head_op              (head_op),
    .head_warp            (head_warp),
    .head_dest            (head_dest),
    .head_src_bank        (head_src_bank),
    .head_src_reg         (head_src_reg),
    .head_src_last        (head_src_last),
    .head_src_value       (head_src_value),
    .head_src_bank_number (head_src_bank_number),
    .credit               (iss_credit)
  );

  // Collector slots and dispatch order
  logic       p3_started;
  logic [2:0] p3_done;
  logic       p3_slot;
  logic [1:0] slot_busy;
  logic       dispatch_slot;
  logic       dispatch_ready;
  logic       dispatch_room;
  logic       dispatch;
  logic [2:0] dispatch_op;
  logic [9:0] dispatch_tag;
  logic       dispatch_fma;
  logic       room_one;
  logic       room_two;
  logic       p3_go;

  assign dispatch_fma = dispatch_op == OP_FMA || dispatch_op == OP_MOV;

  always_comb begin
    dispatch_room = 1'b0;
    if (dispatch_ready) begin
      case (dispatch_op)
        OP_LOAD: dispatch_room = room_one;
        OP_STORE: dispatch_room = room_two;
        default: dispatch_room = 1'b1;
      endcase
    end
  end

  // The P3 operation may take its slot in the cycle in which the slot dispatches. It looks
  // at dispatch_room, which equals dispatch whenever the operation waits for the slot,
  // since forced_blocked is then 0. That keeps the buffer state off the bank controls.
  assign p3_go = head_valid && (p3_started || !slot_busy[p3_slot] || (dispatch_room && dispatch_slot == p3_slot));

  // Bypass tag match
  logic [ENTRIES-1:0] match [3];
  logic [ENTRIES-1:0] hit [3];
  logic [2:0]         hit_any;
  logic [29:0]        lookup_tag;
  logic [ENTRIES-1:0] kill;
  logic               writeback_grant;
  logic               return_grant;
  logic [9:0]         return_tag;
  logic               allocate;
  logic [ENTRIES-1:0] allocate_select;
  logic               buffer_full;
  logic               buffer_nearly_full;
  logic [ENTRIES-1:0] released;
  logic               result_valid;
  logic [ENTRIES-1:0] result_select;
  logic               writeback_valid;
  logic [ENTRIES-1:0] writeback_select;
  logic [9:0]         writeback_tag;
  logic [3:0]         writeback_bank;
  logic [3:0]         p3_banks;
  logic [3:0]         avoid_bank;

  // The write-back candidate lies outside the banks that the P3 operation still reads,
  // whether it reads on its own or starts in the slot that this cycle's dispatch frees
  assign avoid_bank = head_valid ? p3_banks : 4'b0000;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      lookup_tag[10*s +: 10] = {head_warp, head_src_reg[6*s +: 6]};
      hit[s] = head_src_bank[s] ? match[s] : '0;
      hit_any[s] = |hit[s];
    end
  end

  orf_bypass_tags #(
    .ENTRIES (ENTRIES)
  ) u_bypass_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_tag       (lookup_tag),
    .hit              (match),
    .avoid_bank       (avoid_bank),
    .kill             (kill),
    .writeback_grant  (writeback_grant),
    .drop_valid       (return_grant),
    .drop_tag         (return_tag),
    .allocate         (allocate),
    .allocate_tag     (dispatch_tag),
    .allocate_select  (allocate_select),
    .full             (buffer_full),
    .nearly_full      (buffer_nearly_full),
    .released         (released),
    .result_valid     (result_valid),
    .result_select    (result_select),
    .writeback_valid  (writeback_valid),
    .writeback_select (writeback_select),
    .writeback_tag    (writeback_tag),
    .writeback_bank   (writeback_bank)
  );

  // P3 source handling
  logic [2:0] need;
  logic [2:0] capture_hit;
  logic [2:0] capture_value;
  logic       read_request [3];
  logic       read_grant [3];
  logic [1:0] read_bank [3];
  logic [7:0] read_address [3];
  logic [2:0] granted;
  logic [2:0] done_now;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      need[s] = p3_go && !p3_done[s];
      capture_hit[s] = need[s] && hit_any[s];
      capture_value[s] = need[s] && !head_src_bank[s];
      read_request[s] = need[s] && head_src_bank[s] && !hit_any[s];
      read_bank[s] = head_src_bank_number[2*s +: 2];
      read_address[s] = {head_warp, head_src_reg[6*s+2 +: 4]};
    end
  end

  // Last reads free their entries
  always_comb begin
    kill = '0;
    for (int s = 0; s < 3; s++) begin
      if (capture_hit[s] && head_src_last[s]) begin
        kill = kill | hit[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      granted[s] = read_grant[s];
      done_now[s] = p3_done[s] || capture_hit[s] || capture_value[s] || granted[s];
    end
  end

  assign p3_leave = p3_go && done_now == 3'b111;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_started <= 1'b0;
      p3_done <= '0;
      p3_slot <= 1'b0;
    end else if (p3_leave) begin
      p3_started <= 1'b0;
      p3_done <= '0;
      p3_slot <= !p3_slot;
    end else if (p3_go) begin
      p3_started <= 1'b1;
      p3_done <= done_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      dispatch_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (p3_go && !p3_started && p3_slot == slot) begin
          slot_busy[slot] <= 1'b1;
        end else if (dispatch && dispatch_slot == slot) begin
          slot_busy[slot] <= 1'b0;
        end
      end
      if (dispatch) begin
        dispatch_slot <= !dispatch_slot;
      end
    end
  end

  // Forced write-back, never in a bank that a P3 operation reading on its own still needs
  logic       p3_alone;
  logic       forced_blocked;

  assign p3_alone = head_valid && (p3_started || !slot_busy[p3_slot]);

  // Registered superset of its requests: bank sources not yet collected, hits included
  always_comb begin
    p3_banks = '0;
    for (int s = 0; s < 3; s++) begin
      if (head_src_bank[s] && !p3_done[s]) begin
        p3_banks[head_src_bank_number[2*s +: 2]] = 1'b1;
      end
    end
  end

  // The candidate is in one of those banks only when every written entry is. A dispatch
  // that finds the buffer full then waits while the operation reads on its own.
  assign forced_blocked = p3_alone && (p3_banks & writeback_bank) != '0;
  assign dispatch = dispatch_room && !(dispatch_fma && buffer_full && forced_blocked);

  // Bank arbitration
  logic       writeback_forced;
  logic       writeback_early;
  logic       return_valid;
  logic [1:0] return_bank;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0] bank_return_data;
  logic [7:0] bank_address [4];

  assign writeback_forced = allocate && buffer_full;
  assign writeback_early = buffer_nearly_full && writeback_valid && !writeback_forced;

  orf_arbiter u_arbiter (
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .writeback_forced  (writeback_forced),
    .writeback_early   (writeback_early),
    .writeback_bank    (writeback_bank),
    .writeback_address ({writeback_tag[9:6], writeback_tag[5:2]}),
    .writeback_grant   (writeback_grant),
    .return_request    (return_valid),
    .return_bank       (return_bank),
    .return_address    ({return_tag[9:6], return_tag[5:2]}),
    .return_grant      (return_grant),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_return_data  (bank_return_data),
    .bank_address      (bank_address)
  );

  // Load-return queue
  logic [LANES*32-1:0] return_data;

  orf_lr_queue #(
    .LANES (LANES)
  ) u_lr_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lr_valid),
    .push_data  (lr_data),
    .push_tag   (lr_tag),
    .pop        (return_grant),
    .head_valid (return_valid),
    .head_data  (return_data),
    .head_tag   (return_tag),
    .head_bank  (return_bank),
    .credit     (lr_credit),
    .done_tag   (lr_done_tag)
  );

  // Buffer data, one block per lane
  logic [31:0]         fma_result [LANES];
  logic [31:0]         hit_data [LANES][3];
  logic [31:0]         writeback_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    orf_bypass_data #(
      .ENTRIES (ENTRIES)
    ) u_bypass_data (
      .clk              (clk),
      .result_valid     (result_valid),
      .result_select    (result_select),
      .result           (fma_result[l]),
      .hit              (hit),
      .hit_data         (hit_data[l]),
      .writeback_select (writeback_select),
      .writeback_data   (writeback_data[l])
    );
  end

  // Register banks, lanes 0 and 1 in the first SRAM of each bank
  logic [SRAMS*64-1:0] bank_write_data [4];
  logic [SRAMS*64-1:0] bank_read_data [4];
  logic [LANES*32-1:0] bank_lane_data [4];
  logic [3:0]          sram_enable;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // The reset closes the SRAMs' gates and chip enables. At the first edge of RESTORE
    // the arbiter still drives the enables that the partition held when its clock stopped.
    assign sram_enable[b] = bank_enable[b] && rst_n;

    always_comb begin
      bank_write_data[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_write_data[b][32*l +: 32] = bank_return_data[b] ? return_data[32*l +: 32] : writeback_data[l];
      end
    end

    assign bank_lane_data[b] = bank_read_data[b][LANES*32-1:0];

    for (genvar m = 0; m < SRAMS; m++) begin : g_sram
      orf_bank_sram u_sram (
        .clk        (clk),
        .test_enable(scan_en),
        .enable     (sram_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data (bank_write_data[b][64*m +: 64]),
        .read_data  (bank_read_data[b][64*m +: 64])
      );
    end
  end

  // P4 stage, bank data through the crossbar into the collector
  logic       p4_final;
  logic       p4_slot;
  logic [2:0] p4_source;
  logic [1:0] p4_bank [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_source <= '0;
      p4_final <= 1'b0;
    end else begin
      p4_source <= granted;
      p4_final <= p3_leave && granted != '0;
    end
  end

  always_ff @(posedge clk) begin
    p4_slot <= p3_slot;
    for (int s = 0; s < 3; s++) begin
      p4_bank[s] <= read_bank[s];
    end
  end

  logic [LANES*32-1:0] crossbar_data [3];

  orf_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .bank_data   (bank_lane_data),
    .source_bank (p4_bank),
    .source_data (crossbar_data)
  );

  // Collector
  logic [LANES*32-1:0] fill_data [3];
  logic [1:0]          complete;
  logic [LANES*32-1:0] dispatch_data [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) begin
        fill_data[s][32*l +: 32] = hit_data[l][s] | (head_src_bank[s] ? 32'd0 : head_src_value[32*s +: 32]);
      end
    end
  end

  always_comb begin
    complete = '0;
    if (p3_leave && granted == '0) begin
      complete[p3_slot] = 1'b1;
    end
    if (p4_final) begin
      complete[p4_slot] = 1'b1;
    end
  end

  orf_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_start     (p3_go && !p3_started),
    .fill_slot      (p3_slot),
    .fill_op        (head_op),
    .fill_tag       ({head_warp, head_dest}),
    .fill_source    (capture_hit | capture_value),
    .fill_data      (fill_data),
    .bank_slot      (p4_slot),
    .bank_source    (p4_source),
    .bank_data      (crossbar_data),
    .complete       (complete),
    .dispatch       (dispatch),
    .dispatch_slot  (dispatch_slot),
    .dispatch_ready (dispatch_ready),
    .dispatch_op    (dispatch_op),
    .dispatch_tag   (dispatch_tag),
    .dispatch_data  (dispatch_data)
  );

  // Load-store queue
  orf_lsu_queue #(
    .LANES (LANES),
    .DEPTH (LSQ_DEPTH)
  ) u_lsu_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_one    (dispatch && dispatch_op == OP_LOAD),
    .push_two    (dispatch && dispatch_op == OP_STORE),
    .first_data  (dispatch_data[0]),
    .second_data (dispatch_data[1]),
    .push_tag    (dispatch_tag),
    .push_store  (dispatch_op == OP_STORE),
    .room_one    (room_one),
    .room_two    (room_two),
    .pop         (lsu_pop),
    .head_valid  (lsu_valid),
    .head_data   (lsu_data),
    .head_tag    (lsu_tag),
    .head_store  (lsu_store),
    .head_last   (lsu_last)
  );

  // FMA input registers and result tracking
  logic                fma_valid;
  logic                fma_mov;
  logic [31:0]         fma_a [LANES];
  logic [31:0]         fma_b [LANES];
  logic [31:0]         fma_c [LANES];
  logic [3:0]          stage_valid;
  logic [ENTRIES-1:0]  stage_select [4];

  assign allocate = dispatch && dispatch_fma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_valid <= 1'b0;
      stage_valid <= '0;
      disp_valid <= 1'b0;
      disp_tag <= '0;
    end else begin
      fma_valid <= allocate;
      stage_valid <= {stage_valid[2:0], allocate};
      disp_valid <= allocate;
      if (allocate) begin
        disp_tag <= dispatch_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fma_mov <= dispatch_op == OP_MOV;
      for (int l = 0; l < LANES; l++) begin
        fma_a[l] <= dispatch_data[0][32*l +: 32];
        fma_b[l] <= dispatch_data[1][32*l +: 32];
        fma_c[l] <= dispatch_data[2][32*l +: 32];
      end
    end
    // A result whose entry is released on the way is dropped
    stage_select[0] <= allocate_select;
    for (int i = 1; i < 4; i++) begin
      stage_select[i] <= stage_select[i-1] & ~released;
    end
  end

  assign result_valid = stage_valid[3];
  assign result_select = stage_select[3];

  logic [LANES-1:0] lane_result_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    orf_fma u_fma (
      .clk          (clk),
      .in_valid     (fma_valid),
      .in_mov       (fma_mov),
      .in_a         (fma_a[l]),
      .in_b         (fma_b[l]),
      .in_c         (fma_c[l]),
      .result_valid (lane_result_valid[l]),
      .result       (fma_result[l])
    );
  end

  // Idle report, one cycle late when the partition drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !head_valid && slot_busy == '0 && !fma_valid && stage_valid == '0
              && !lsu_valid && !return_valid && !iss_valid && !lr_valid;
    end
  end

  // Checks
  logic [2:0] accesses [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      accesses[b] = 3'(return_grant && return_bank == b) + 3'(writeback_grant && writeback_bank[b]);
      for (int s = 0; s < 3; s++) begin
        accesses[b] = accesses[b] + 3'(read_grant[s] && read_bank[s] == b);
      end
    end
  end

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || $time == 0) accesses[b] <= 1);
  end

  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) allocate && buffer_full |-> writeback_valid);
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) result_valid |-> lane_result_valid[0]);

  // A P3 operation that starts in the slot that this cycle's dispatch frees loses a bank
  // read only to its own earlier source, or to a forced write-back when every written entry
  // lies in the banks that it still reads
  for (genvar s = 0; s < 3; s++) begin : g_start_check
    assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
      !p3_alone && read_request[s] && !read_grant[s]
      |-> (s > 0 && read_request[0] && read_bank[0] == read_bank[s])
          || (s > 1 && read_request[1] && read_bank[1] == read_bank[s])
          || (writeback_forced && (writeback_bank & avoid_bank) != '0));
  end

  // A P3 operation that reads on its own loses a bank read only to its own earlier source
  for (genvar s = 0; s < 3; s++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
      p3_alone && read_request[s] && !read_grant[s]
      |-> (s > 0 && read_request[0] && read_bank[0] == read_bank[s])
          || (s > 1 && read_request[1] && read_bank[1] == read_bank[s]));
  end

  // No SRAM is clocked or selected while the reset is asserted. The reset must not disable
  // this check, since the first edge of RESTORE comes with the reset held.
  for (genvar b = 0; b < 4; b++) begin : g_sram_check
    for (genvar m = 0; m < SRAMS; m++) begin : g_sram
      assert property (@(posedge clk) disable iff ($time == 0)
        !rst_n |-> !(g_bank[b].g_sram[m].u_sram.u_gate.enable
                     && !g_bank[b].g_sram[m].u_sram.u_gate.test_enable)
                   && !g_bank[b].g_sram[m].u_sram.u_ram.ce_in);
    end
  end

endmodule
