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

  // wallace tree: every level takes the rows three at a time into a sum and a carry row, and
  // rows left over pass to the next level
  logic [WIDTH-1:0] current [ROWS];
  logic [WIDTH-1:0] next [ROWS];
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;

  always_comb begin
    current = rows;
    next = rows;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        first = current[3*group];
        second = current[3*group+1];
        third = current[3*group+2];
        next[2*group] = first ^ second ^ third;
        next[2*group+1] = ((first & second) | (third & (first ^ second))) << 1;
      end
      for (int rest = rows_at(level) / 3 * 3; rest < rows_at(level); rest++) begin
        next[rest-rows_at(level)/3] = current[rest];
      end
      current = next;
    end
    sum_row = current[0];
    carry_row = current[1];
  end

endmodule
