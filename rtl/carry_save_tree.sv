module carry_save_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  function automatic int rows_after(int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int tree_levels(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  assign stage[0] = rows;

  // wallace tree of 3:2 compressors, rows left over pass to the next level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int LEVEL_ROWS = rows_at(level);
    localparam int GROUPS = LEVEL_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = stage[level][3*group];
      assign second = stage[level][3*group+1];
      assign third = stage[level][3*group+2];
      assign majority = (first & second) | (third & (first ^ second));
      assign stage[level+1][2*group] = first ^ second ^ third;
      assign stage[level+1][2*group+1] = majority << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < LEVEL_ROWS; rest++) begin : g_rest
      assign stage[level+1][rest-GROUPS] = stage[level][rest];
    end
  end

  assign sum_row = stage[LEVELS][0];
  assign carry_row = stage[LEVELS][1];

endmodule
