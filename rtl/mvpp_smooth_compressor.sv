module mvpp_smooth_compressor #(
  parameter int WIDTH = 23,
  parameter int INPUTS = 9,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] operand [INPUTS],
  output logic [WIDTH-1:0] result [OUTPUTS]
);

  function automatic int rows_after(int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();
  localparam int REMAINING = rows_after(LEVELS);

  // carry-save adder levels, three rows into two, modulo 2**WIDTH
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] row [rows_after(level)];

    if (level == 0) begin : g_input
      assign row = operand;
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int PASSED = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level - 1].row[3 * group];
        assign second = g_level[level - 1].row[3 * group + 1];
        assign third = g_level[level - 1].row[3 * group + 2];
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar index = 0; index < PASSED; index++) begin : g_pass
        assign row[2 * GROUPS + index] = g_level[level - 1].row[3 * GROUPS + index];
      end
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_result
    if (index < REMAINING) begin : g_row
      assign result[index] = g_level[LEVELS].row[index];
    end else begin : g_empty
      assign result[index] = '0;
    end
  end

endmodule
