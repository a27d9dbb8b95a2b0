// Bypass buffer state shared by the lanes: tags, valid and written bits and age order.
// Each P3 source is matched against the written entries. The write-back candidate is the
// oldest written entry outside the banks that the P3 operation still has to read, or the
// oldest written entry when every written entry lies in those banks. It is forced when a
// dispatch finds no free entry.
// A dispatch takes the lowest free entry, or the write-back candidate when none is free.
// An entry released while it waits for its result is reported, so that the result in
// flight is cancelled and can write neither the freed entry nor its next owner.
module orf_bypass_tags #(
  parameter int ENTRIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [29:0]        lookup_tag,
  output logic [ENTRIES-1:0] hit [3],

  input  logic [3:0]         avoid_bank,
  input  logic [ENTRIES-1:0] kill,
  input  logic               writeback_grant,

  input  logic               drop_valid,
  input  logic [9:0]         drop_tag,

  input  logic               allocate,
  input  logic [9:0]         allocate_tag,
  output logic [ENTRIES-1:0] allocate_select,
  output logic               full,
  output logic               nearly_full,
  output logic [ENTRIES-1:0] released,

  input  logic               result_valid,
  input  logic [ENTRIES-1:0] result_select,

  output logic               writeback_valid,
  output logic [ENTRIES-1:0] writeback_select,
  output logic [9:0]         writeback_tag,
  output logic [3:0]         writeback_bank
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] written;
  logic [9:0]         tag [ENTRIES];
  logic [3:0]         bank [ENTRIES];
  logic [1:0]         allocate_bank;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] drop_match;
  logic [ENTRIES-1:0] same_tag;
  logic [ENTRIES-1:0] release_mask;
  int                 free_count;

  // Source tag match
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        hit[s][e] = written[e] && tag[e] == lookup_tag[10*s +: 10];
      end
    end
  end

  // Oldest written entry among those outside the avoided banks, or among all written
  // entries when none is outside them. Only one entry holds a tag, so the order of writes
  // to one register is kept.
  logic [ENTRIES-1:0] clear;
  logic [ENTRIES-1:0] candidate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      clear[e] = written[e] && (bank[e] & avoid_bank) == '0;
    end
    candidate = (clear != '0) ? clear : written;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_select[e] = candidate[e] && (candidate & older[e]) == '0;
    end
  end

  // Bank kept one-hot per entry, so that the forced write-back reaches the bank controls early
  always_comb begin
    writeback_tag = '0;
    writeback_bank = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_tag = writeback_tag | ({10{writeback_select[e]}} & tag[e]);
      writeback_bank = writeback_bank | ({4{writeback_select[e]}} & bank[e]);
    end
  end

  assign writeback_valid = |written;

  // Free entries
  always_comb begin
    free_count = 0;
    free_first = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        free_count = free_count + 1;
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  assign full = valid == '1;
  assign nearly_full = free_count <= 1;
  assign allocate_select = full ? writeback_select : free_first;

  // Entries released this cycle
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drop_match[e] = drop_valid && tag[e] == drop_tag;
      same_tag[e] = allocate && tag[e] == allocate_tag;
    end
  end

  assign release_mask = kill | drop_match | same_tag | ({ENTRIES{writeback_grant}} & writeback_select);
  assign released     = release_mask;

  // State update, allocation last so that it wins over a release of the same entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      written <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && allocate_select[e]) begin
          valid[e] <= 1'b1;
          written[e] <= 1'b0;
        end else if (release_mask[e]) begin
          valid[e] <= 1'b0;
          written[e] <= 1'b0;
        end else if (result_valid && result_select[e]) begin
          written[e] <= 1'b1;
        end
      end
    end
  end

  assign allocate_bank = allocate_tag[1:0] + allocate_tag[7:6];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && allocate_select[e]) begin
        tag[e] <= allocate_tag;
        bank[e] <= 4'b0001 << allocate_bank;
      end
    end
  end

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) allocate && !full |-> (allocate_select & valid) == '0);

  // Age matrix, older[i][j] set when entry j was allocated before entry i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        older[e] <= '0;
      end
    end else if (allocate) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate_select[e]) begin
          older[e] <= ~allocate_select;
        end else begin
          older[e] <= older[e] & ~allocate_select;
        end
      end
    end
  end

endmodule
