module mvpp_median_difference (
  input  logic [10:0] first,
  input  logic [10:0] second,
  output logic [10:0] magnitude,
  output logic        negative
);

  // |first - second| = magnitude + negative, the increment is left to the distance sum
  logic [11:0] difference;

  mvpp_median_adder #(
    .WIDTH(12)
  ) u_adder (
    .first   ({first[10], first}),
    .second  (~{second[10], second}),
    .carry_in(1'b1),
    .sum     (difference)
  );

  assign negative = difference[11];
  assign magnitude = difference[10:0] ^ {11{negative}};

endmodule
