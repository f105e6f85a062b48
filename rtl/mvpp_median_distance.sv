module mvpp_median_distance (
  input  logic [10:0] magnitude_x,
  input  logic        negative_x,
  input  logic [10:0] magnitude_y,
  input  logic        negative_y,
  output logic [11:0] distance
);

  // both increments ride in the carry-save row and the carry-in
  logic [11:0] sum_row;
  logic [11:0] carry_row;

  assign sum_row = {1'b0, magnitude_x ^ magnitude_y ^ {10'd0, negative_x}};
  assign carry_row = {(magnitude_x & magnitude_y) | (magnitude_x & {10'd0, negative_x}) | (magnitude_y & {10'd0, negative_x}), 1'b0};

  mvpp_median_adder #(
    .WIDTH(12)
  ) u_adder (
    .first   (sum_row),
    .second  (carry_row),
    .carry_in(negative_y),
    .sum     (distance)
  );

endmodule
