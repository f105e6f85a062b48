module mvpp_median_adder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carries come from an explicit Sklansky tree. A plain + was mapped as a ripple chain,
  // which does not fit one stage at the slow corner.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] carry;

  assign generate_bit = first & second;
  assign propagate_bit = first ^ second;

  // the carry-in enters as position 0 of the tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH:0] group_generate;
    logic [WIDTH:0] group_propagate;

    if (level == 0) begin : g_leaf
      assign group_generate = {generate_bit, carry_in};
      assign group_propagate = {propagate_bit, 1'b0};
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

  assign carry = g_level[LEVELS].group_generate[WIDTH-1:0];
  assign sum = propagate_bit ^ carry;

endmodule
