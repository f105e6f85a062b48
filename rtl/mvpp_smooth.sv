module mvpp_smooth
  import mvpp_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  input  tag_t      med_tag,
  input  vector_t   med_vec,
  input  vector_t   above2,
  input  vector_t   above1,
  input  settings_t banks [BANKS],
  output tag_t      smo_tag,
  output vector_t   smo_vec
);

  localparam int POSITIONS = 9;
  localparam int NUMERATOR_WIDTH = 23;
  localparam int SUM_WIDTH = 12;

  // window order: centre, north, west, east, south, north-west, north-east, south-west, south-east
  localparam int ROW_OF [POSITIONS] = '{1, 0, 1, 1, 2, 0, 0, 2, 2};
  localparam int COLUMN_OF [POSITIONS] = '{1, 1, 0, 2, 1, 0, 2, 0, 2};

  // slot tags
  tag_t stage_tag [10:20];

  assign stage_tag[10] = med_tag;

  for (genvar stage = 11; stage <= 20; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_tag[stage] <= '0;
      end else begin
        stage_tag[stage] <= stage_tag[stage - 1];
      end
    end
  end

  // stage clocks
  logic stage_clock [11:20];

  // a stage loads only behind a valid slot, so a gated stage holds data that no valid slot reads
  for (genvar stage = 11; stage <= 20; stage++) begin : g_clock_gate
    mvpp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_tag[stage - 1].valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  // S11 window with edge replicate
  logic [10:0] row_end [BANKS];
  logic top_edge;
  logic bottom_edge;
  logic left_edge;
  logic right_edge;
  vector_t column_in [3];
  vector_t window [3][3];

  // the last flush column of each bank is formed ahead of the bank select, off the slot's path
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row_end
    assign row_end[bank] = banks[bank].row_length + 11'd1;
  end

  assign top_edge = med_tag.y == 11'd2;
  assign bottom_edge = med_tag.flush_row == 2'd2;
  assign left_edge = med_tag.x == 11'd2;
  assign right_edge = med_tag.x == row_end[med_tag.bank];

  assign column_in[0] = top_edge ? above1 : above2;
  assign column_in[1] = above1;
  assign column_in[2] = bottom_edge ? above1 : med_vec;

  // the shift enable stays in the logic as well, because an idle cycle must never move the window
  always_ff @(posedge stage_clock[11]) begin
    if (med_tag.valid) begin
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= left_edge ? window[row][2] : window[row][1];
        window[row][1] <= window[row][2];
        window[row][2] <= right_edge ? window[row][2] : column_in[row];
      end
    end
  end

  // S12 cost weights and distances to the centre
  logic [2:0] cost_shift;
  vector_t position [POSITIONS];
  logic [4:0] cost_weight [POSITIONS];
  logic [11:0] distance [1:POSITIONS - 1];
  logic signed [10:0] motion_x [12:13][POSITIONS];
  logic signed [10:0] motion_y [12:13][POSITIONS];
  logic [7:0] centre_cost [11:20];

  assign cost_shift = banks[stage_tag[11].bank].smooth_cost_shift;
  assign centre_cost[11] = window[1][1].cost;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_cost
    logic [7:0] shifted_cost;
    logic [3:0] cost_step;
    logic [4:0] held_weight;
    logic signed [10:0] held_x;
    logic signed [10:0] held_y;

    assign position[k] = window[ROW_OF[k]][COLUMN_OF[k]];
    assign shifted_cost = position[k].cost >> cost_shift;
    assign cost_step = shifted_cost > 8'd15 ? 4'd15 : shifted_cost[3:0];

    always_ff @(posedge stage_clock[12]) begin
      held_weight <= 5'd16 - 5'(cost_step);
      held_x <= position[k].mv_x;
      held_y <= position[k].mv_y;
    end

    assign cost_weight[k] = held_weight;
    assign motion_x[12][k] = held_x;
    assign motion_y[12][k] = held_y;
  end

  for (genvar k = 1; k < POSITIONS; k++) begin : g_distance
    logic [10:0] magnitude_x;
    logic [10:0] magnitude_y;
    logic [11:0] held_distance;

    assign magnitude_x = position[k].mv_x >= position[0].mv_x ? 11'(position[k].mv_x - position[0].mv_x) : 11'(position[0].mv_x - position[k].mv_x);
    assign magnitude_y = position[k].mv_y >= position[0].mv_y ? 11'(position[k].mv_y - position[0].mv_y) : 11'(position[0].mv_y - position[k].mv_y);

    always_ff @(posedge stage_clock[12]) begin
      held_distance <= 12'(magnitude_x) + 12'(magnitude_y);
    end

    assign distance[k] = held_distance;
  end

  // centre cost carried to S20
  for (genvar stage = 12; stage <= 20; stage++) begin : g_centre_cost
    logic [7:0] held_cost;

    always_ff @(posedge stage_clock[stage]) begin
      held_cost <= centre_cost[stage - 1];
    end

    assign centre_cost[stage] = held_cost;
  end

  // vectors delayed to S14
  for (genvar k = 0; k < POSITIONS; k++) begin : g_motion
    logic signed [10:0] held_x;
    logic signed [10:0] held_y;

    always_ff @(posedge stage_clock[13]) begin
      held_x <= motion_x[12][k];
      held_y <= motion_y[12][k];
    end

    assign motion_x[13][k] = held_x;
    assign motion_y[13][k] = held_y;
  end

  // S13 difference weights and combined weights
  logic [3:0] difference_shift;
  logic [8:0] weight [POSITIONS];

  assign difference_shift = banks[stage_tag[12].bank].smooth_diff_shift;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_weight
    logic [8:0] held_weight;

    // the centre's own difference weight is always 16
    if (k == 0) begin : g_centre
      always_ff @(posedge stage_clock[13]) begin
        held_weight <= {cost_weight[k], 4'd0};
      end
    end else begin : g_neighbour
      logic [11:0] shifted_distance;
      logic [3:0] difference_step;
      logic [4:0] difference_weight;
      logic [8:0] partial [5];
      logic [8:0] reduced [2];

      assign shifted_distance = distance[k] >> difference_shift;
      assign difference_step = shifted_distance > 12'd15 ? 4'd15 : shifted_distance[3:0];
      assign difference_weight = 5'd16 - 5'(difference_step);

      for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_partial
        assign partial[bit_index] = cost_weight[k][bit_index] ? 9'(difference_weight) << bit_index : 9'd0;
      end

      mvpp_smooth_compressor #(
        .WIDTH   (9),
        .INPUTS  (5),
        .OUTPUTS (2)
      ) u_compressor (
        .operand (partial),
        .result  (reduced)
      );

      always_ff @(posedge stage_clock[13]) begin
        held_weight <= reduced[0] + reduced[1];
      end
    end

    assign weight[k] = held_weight;
  end

  // S14 partial products and weight sum
  localparam int CENTRE_FIRST_BIT = 4;
  localparam int PRODUCT_ROWS = (POSITIONS - 1) * 9 + (9 - CENTRE_FIRST_BIT);
  localparam int CARRIED_ROWS = 6;

  // components are taken as x + 1024, so every partial product is unsigned and 1024 * S is removed in S15
  logic [10:0] biased_x [POSITIONS];
  logic [10:0] biased_y [POSITIONS];
  logic [NUMERATOR_WIDTH-1:0] partial_x [PRODUCT_ROWS];
  logic [NUMERATOR_WIDTH-1:0] partial_y [PRODUCT_ROWS];
  logic [NUMERATOR_WIDTH-1:0] reduced_x [CARRIED_ROWS];
  logic [NUMERATOR_WIDTH-1:0] reduced_y [CARRIED_ROWS];
  logic [SUM_WIDTH-1:0] weight_term [POSITIONS];
  logic [SUM_WIDTH-1:0] reduced_weight [2];
  logic [NUMERATOR_WIDTH-1:0] carried_x [CARRIED_ROWS];
  logic [NUMERATOR_WIDTH-1:0] carried_y [CARRIED_ROWS];
  logic [SUM_WIDTH-1:0] carried_weight_sum;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_bias
    assign biased_x[k] = {~motion_x[13][k][10], motion_x[13][k][9:0]};
    assign biased_y[k] = {~motion_y[13][k][10], motion_y[13][k][9:0]};
    assign weight_term[k] = SUM_WIDTH'(weight[k]);
  end

  // rows ordered by weight bit, so each adder group sees aligned rows
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_row_bit
    for (genvar k = 0; k < POSITIONS; k++) begin : g_row_position
      localparam int ROW = bit_index < CENTRE_FIRST_BIT ? bit_index * (POSITIONS - 1) + k - 1 : bit_index * POSITIONS - CENTRE_FIRST_BIT + k;

      if (k > 0 || bit_index >= CENTRE_FIRST_BIT) begin : g_row
        assign partial_x[ROW] = weight[k][bit_index] ? NUMERATOR_WIDTH'(biased_x[k]) << bit_index : '0;
        assign partial_y[ROW] = weight[k][bit_index] ? NUMERATOR_WIDTH'(biased_y[k]) << bit_index : '0;
      end
    end
  end

  mvpp_smooth_compressor #(
    .WIDTH   (NUMERATOR_WIDTH),
    .INPUTS  (PRODUCT_ROWS),
    .OUTPUTS (CARRIED_ROWS)
  ) u_compressor_x (
    .operand (partial_x),
    .result  (reduced_x)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (NUMERATOR_WIDTH),
    .INPUTS  (PRODUCT_ROWS),
    .OUTPUTS (CARRIED_ROWS)
  ) u_compressor_y (
    .operand (partial_y),
    .result  (reduced_y)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (SUM_WIDTH),
    .INPUTS  (POSITIONS),
    .OUTPUTS (2)
  ) u_compressor_weight (
    .operand (weight_term),
    .result  (reduced_weight)
  );

  always_ff @(posedge stage_clock[14]) begin
    carried_x <= reduced_x;
    carried_y <= reduced_y;
    carried_weight_sum <= reduced_weight[0] + reduced_weight[1];
  end

  // S15 weighted sums less 1024 * S
  logic [NUMERATOR_WIDTH-1:0] correction;
  logic [NUMERATOR_WIDTH-1:0] final_x [CARRIED_ROWS + 2];
  logic [NUMERATOR_WIDTH-1:0] final_y [CARRIED_ROWS + 2];
  logic [NUMERATOR_WIDTH-1:0] summed_x [2];
  logic [NUMERATOR_WIDTH-1:0] summed_y [2];
  logic signed [NUMERATOR_WIDTH-1:0] numerator_x;
  logic signed [NUMERATOR_WIDTH-1:0] numerator_y;
  logic [SUM_WIDTH-1:0] weight_sum;

  // minus 1024 * S as its one's complement row plus one
  assign correction = {~{1'b0, carried_weight_sum}, 10'd0};

  for (genvar index = 0; index < CARRIED_ROWS; index++) begin : g_final
    assign final_x[index] = carried_x[index];
    assign final_y[index] = carried_y[index];
  end

  assign final_x[CARRIED_ROWS] = correction;
  assign final_y[CARRIED_ROWS] = correction;
  assign final_x[CARRIED_ROWS + 1] = NUMERATOR_WIDTH'(1) << 10;
  assign final_y[CARRIED_ROWS + 1] = NUMERATOR_WIDTH'(1) << 10;

  mvpp_smooth_compressor #(
    .WIDTH   (NUMERATOR_WIDTH),
    .INPUTS  (CARRIED_ROWS + 2),
    .OUTPUTS (2)
  ) u_compressor_sum_x (
    .operand (final_x),
    .result  (summed_x)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (NUMERATOR_WIDTH),
    .INPUTS  (CARRIED_ROWS + 2),
    .OUTPUTS (2)
  ) u_compressor_sum_y (
    .operand (final_y),
    .result  (summed_y)
  );

  always_ff @(posedge stage_clock[15]) begin
    numerator_x <= summed_x[0] + summed_x[1];
    numerator_y <= summed_y[0] + summed_y[1];
    weight_sum <= carried_weight_sum;
  end

  // S16 to S20 rounded division
  logic signed [10:0] mean_x;
  logic signed [10:0] mean_y;

  mvpp_smooth_divider u_divider (
    .stage_clock (stage_clock[16:20]),
    .numerator_x (numerator_x),
    .numerator_y (numerator_y),
    .weight_sum  (weight_sum),
    .mean_x      (mean_x),
    .mean_y      (mean_y)
  );

  assign smo_tag = stage_tag[20];
  assign smo_vec = '{cost: centre_cost[20], mv_y: mean_y, mv_x: mean_x};

endmodule
