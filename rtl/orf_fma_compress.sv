// Carry-save tree that reduces InputRows vectors to OutputRows with the same sum
//
// Each level groups its rows in threes from the top of the list, puts every group
// through a carry-save adder, and passes the one or two left over. Sums stay exact
// as long as Width holds the total of all rows.
module orf_fma_compress #(
  parameter int Width = 50,
  parameter int InputRows = 13,
  parameter int OutputRows = 2
) (
  input  logic [Width-1:0] in_rows  [InputRows],
  output logic [Width-1:0] out_rows [OutputRows]
);

  function automatic int rows_at(int level);
    int rows;
    rows = InputRows;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OutputRows) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int Levels = level_count();

  // Levels of carry-save adders, each taking the rows of the level before
  for (genvar level = 0; level < Levels; level++) begin : g_level
    localparam int Rows = rows_at(level);
    localparam int Groups = Rows / 3;

    logic [Width-1:0] current_rows [Rows];
    logic [Width-1:0] next_rows [Rows - Groups];

    for (genvar row = 0; row < Rows; row++) begin : g_take
      if (level == 0) begin : g_input
        assign current_rows[row] = in_rows[row];
      end else begin : g_previous
        assign current_rows[row] = g_level[level - 1].next_rows[row];
      end
    end

    for (genvar group = 0; group < Groups; group++) begin : g_group
      orf_fma_csa #(
        .Width (Width)
      ) u_csa (
        .first  (current_rows[3 * group]),
        .second (current_rows[3 * group + 1]),
        .third  (current_rows[3 * group + 2]),
        .sum    (next_rows[2 * group]),
        .carry  (next_rows[2 * group + 1])
      );
    end

    for (genvar row = 3 * Groups; row < Rows; row++) begin : g_pass
      assign next_rows[row - Groups] = current_rows[row];
    end
  end

  for (genvar row = 0; row < OutputRows; row++) begin : g_output
    assign out_rows[row] = g_level[Levels - 1].next_rows[row];
  end

endmodule
