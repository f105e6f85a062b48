module mvpp_median_less #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic             less
);

  // first < second when first + ~second + 1 has no carry out, found by a Sklansky tree
  localparam int LEVELS = $clog2(WIDTH + 1);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH:0] group_generate;
    logic [WIDTH:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = {first & ~second, 1'b1};
      assign group_propagate = {first ^ ~second, 1'b0};
    end else begin : g_merge
      localparam int SPAN = 1 << (level - 1);

      for (genvar index = 0; index <= WIDTH; index++) begin : g_index
        localparam int PARTNER = ((index >> level) << level) + SPAN - 1;

        if ((index / SPAN) % 2 == 1) begin : g_combine
          assign group_generate[index] = g_level[level - 1].group_generate[index] |
                                         (g_level[level - 1].group_propagate[index] & g_level[level - 1].group_generate[PARTNER]);
          assign group_propagate[index] = g_level[level - 1].group_propagate[index] & g_level[level - 1].group_propagate[PARTNER];
        end else begin : g_keep
          assign group_generate[index] = g_level[level - 1].group_generate[index];
          assign group_propagate[index] = g_level[level - 1].group_propagate[index];
        end
      end
    end
  end

  assign less = !g_level[LEVELS].group_generate[WIDTH];

endmodule
