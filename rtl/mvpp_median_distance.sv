module mvpp_median_distance (
  input  logic [10:0] first_x,
  input  logic [10:0] first_y,
  input  logic [10:0] second_x,
  input  logic [10:0] second_y,
  output logic [11:0] distance
);

  // both differences in parallel, the sign picks the magnitude
  logic [11:0] forward_x;
  logic [11:0] forward_y;
  logic [10:0] backward_x;
  logic [10:0] backward_y;
  logic [10:0] magnitude_x;
  logic [10:0] magnitude_y;

  assign forward_x = {first_x[10], first_x} - {second_x[10], second_x};
  assign forward_y = {first_y[10], first_y} - {second_y[10], second_y};
  assign backward_x = second_x - first_x;
  assign backward_y = second_y - first_y;

  assign magnitude_x = forward_x[11] ? backward_x : forward_x[10:0];
  assign magnitude_y = forward_y[11] ? backward_y : forward_y[10:0];

  assign distance = {1'b0, magnitude_x} + {1'b0, magnitude_y};

endmodule
