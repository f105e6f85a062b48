module mvpp_median_compressor #(
  parameter int ROWS = 9,
  parameter int WIDTH = 20,
  parameter int RESULT_ROWS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] result [RESULT_ROWS]
);

  // rows left after each level of 3:2 compression
  function automatic int level_rows(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_total();
    int level;
    level = 0;
    while (level_rows(level) > RESULT_ROWS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_total();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = level_rows(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = level_rows(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level - 1].row[3 * group];
        assign second = g_level[level - 1].row[3 * group + 1];
        assign third = g_level[level - 1].row[3 * group + 2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) |
                          (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign row[2 * GROUPS + rest - 3 * GROUPS] = g_level[level - 1].row[rest];
      end
    end
  end

  for (genvar index = 0; index < RESULT_ROWS; index++) begin : g_result
    if (index < level_rows(LEVELS)) begin : g_row
      assign result[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign result[index] = '0;
    end
  end

endmodule
