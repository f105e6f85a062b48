module mvpp_smooth
  import mvpp_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t      med_slot_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  tag_t      med_tag,
  input  vector_t   med_vec,
  input  vector_t   above2,
  input  vector_t   above1,
  input  settings_t banks [BANKS],
  output tag_t      smo_slot_tag,
  output tag_t      smo_tag,
  output vector_t   smo_vec
);

  localparam int POSITIONS = 9;
  localparam int PRODUCT_WIDTH = 16;
  localparam int DIVIDEND_WIDTH = 24;
  localparam int SUM_WIDTH = 12;
  localparam int WEIGHTED_ROWS = 4 * (POSITIONS - 1) + 1;
  localparam int CARRIED_ROWS = 5;

  // window order: centre, north, west, east, south, north-west, north-east, south-west, south-east
  localparam int ROW_OF [POSITIONS] = '{1, 0, 1, 1, 2, 0, 0, 2, 2};
  localparam int COLUMN_OF [POSITIONS] = '{1, 1, 0, 2, 1, 0, 2, 0, 2};

  // slot tags
  tag_t stage_tag [10:22];

  assign stage_tag[10] = med_tag;

  for (genvar stage = 11; stage <= 22; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_tag[stage] <= '0;
      end else begin
        stage_tag[stage] <= stage_tag[stage - 1];
      end
    end
  end

  // stage clocks
  logic stage_clock [11:22];

  // a stage loads only behind a valid slot, so a gated stage holds data that no valid slot reads
  for (genvar stage = 11; stage <= 22; stage++) begin : g_clock_gate
    mvpp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_tag[stage - 1].valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  // S11 window with edge replicate and cost weights
  typedef struct packed {
    logic [4:0] cost_weight;
    vector_t    vector;
  } entry_t;

  logic [10:0] row_end [BANKS];
  logic bottom_edge;
  logic left_edge;
  logic right_edge;
  logic [2:0] cost_shift;
  vector_t column_in [3];
  entry_t column_entry [3];
  entry_t window [3][3];

  // the last flush column of each bank is formed ahead of the bank select, off the slot's path
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row_end
    assign row_end[bank] = banks[bank].row_length + 11'd1;
  end

  // edges and cost shift are decoded a cycle ahead from the tag entering the median's last stage
  always_ff @(posedge clk) begin
    bottom_edge <= med_slot_tag.flush_row == 2'd2;
    left_edge <= med_slot_tag.x == 11'd2;
    right_edge <= med_slot_tag.x == row_end[med_slot_tag.bank];
    cost_shift <= banks[med_slot_tag.bank].smooth_cost_shift;
  end

  // the line buffers already replicate the top row into above2
  assign column_in[0] = above2;
  assign column_in[1] = above1;
  assign column_in[2] = bottom_edge ? above1 : med_vec;

  // cost weights are formed as a column enters, with the entering slot's bank, to keep them off the product stage.
  // Every column of a window with a meaningful output was loaded by a slot of the same row, so the bank is the same.
  for (genvar row = 0; row < 3; row++) begin : g_column
    logic [7:0] shifted_cost;
    logic [3:0] cost_step;

    assign shifted_cost = column_in[row].cost >> cost_shift;
    assign cost_step = shifted_cost > 8'd15 ? 4'd15 : shifted_cost[3:0];
    assign column_entry[row].cost_weight = 5'd16 - 5'(cost_step);
    assign column_entry[row].vector = column_in[row];
  end

  // the shift enable stays in the logic as well, because an idle cycle must never move the window
  always_ff @(posedge stage_clock[11]) begin
    if (med_tag.valid) begin
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= left_edge ? window[row][2] : window[row][1];
        window[row][1] <= window[row][2];
        window[row][2] <= right_edge ? window[row][2] : column_entry[row];
      end
    end
  end

  // one of the four rows of weight * value, for a weight of 1 to 16 whose bit 4 is only ever set alone
  function automatic logic [DIVIDEND_WIDTH-1:0] weighted_row(logic [4:0] weight, logic [PRODUCT_WIDTH-1:0] value, int index);
    if (index < 3) begin
      return weight[index] ? DIVIDEND_WIDTH'(value) << index : '0;
    end
    if (weight[3]) begin
      return DIVIDEND_WIDTH'(value) << 3;
    end
    return weight[4] ? DIVIDEND_WIDTH'(value) << 4 : '0;
  endfunction

  // S12 component distances
  entry_t position [POSITIONS];
  logic [10:0] magnitude_x [1:POSITIONS - 1];
  logic [10:0] magnitude_y [1:POSITIONS - 1];
  logic [4:0] cost_weight [POSITIONS];
  logic [7:0] centre_cost [11:22];

  assign centre_cost[11] = window[1][1].vector.cost;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_position
    assign position[k] = window[ROW_OF[k]][COLUMN_OF[k]];
  end

  for (genvar k = 1; k < POSITIONS; k++) begin : g_magnitude
    logic [11:0] centre_x;
    logic [11:0] centre_y;
    logic [11:0] other_x;
    logic [11:0] other_y;
    logic [11:0] forward_x;
    logic [11:0] forward_y;
    logic [10:0] backward_x;
    logic [10:0] backward_y;
    logic [10:0] held_x;
    logic [10:0] held_y;

    assign centre_x = {position[0].vector.mv_x[10], position[0].vector.mv_x};
    assign centre_y = {position[0].vector.mv_y[10], position[0].vector.mv_y};
    assign other_x = {position[k].vector.mv_x[10], position[k].vector.mv_x};
    assign other_y = {position[k].vector.mv_y[10], position[k].vector.mv_y};
    assign forward_x = other_x - centre_x;
    assign forward_y = other_y - centre_y;
    assign backward_x = centre_x[10:0] - other_x[10:0];
    assign backward_y = centre_y[10:0] - other_y[10:0];

    always_ff @(posedge stage_clock[12]) begin
      held_x <= forward_x[11] ? backward_x : forward_x[10:0];
      held_y <= forward_y[11] ? backward_y : forward_y[10:0];
    end

    assign magnitude_x[k] = held_x;
    assign magnitude_y[k] = held_y;
  end

  // centre cost carried to S22
  for (genvar stage = 12; stage <= 22; stage++) begin : g_centre_cost
    logic [7:0] held_cost;

    always_ff @(posedge stage_clock[stage]) begin
      held_cost <= centre_cost[stage - 1];
    end

    assign centre_cost[stage] = held_cost;
  end

  // S12 and S13 cost-weighted vectors, with the final addition split over the two stages
  localparam int LOW_WIDTH = 10;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;

  logic [PRODUCT_WIDTH-1:0] product [2][POSITIONS];

  for (genvar k = 0; k < POSITIONS; k++) begin : g_product
    logic [PRODUCT_WIDTH-1:0] biased [2];
    logic [4:0] held_weight;
    logic [4:0] delayed_weight;

    // each component is taken as 2 * (v + 1024) + 1, so the weighted sum is the dividend 2N + 2049S and every term is unsigned
    assign biased[0] = PRODUCT_WIDTH'({~position[k].vector.mv_x[10], position[k].vector.mv_x[9:0], 1'b1});
    assign biased[1] = PRODUCT_WIDTH'({~position[k].vector.mv_y[10], position[k].vector.mv_y[9:0], 1'b1});

    for (genvar component = 0; component < 2; component++) begin : g_component
      logic [PRODUCT_WIDTH-1:0] partial [4];
      logic [PRODUCT_WIDTH-1:0] reduced [2];
      logic [LOW_WIDTH:0] low_sum;
      logic [LOW_WIDTH:0] held_low;
      logic [HIGH_WIDTH-1:0] held_high [2];
      logic [PRODUCT_WIDTH-1:0] held_product;

      for (genvar index = 0; index < 4; index++) begin : g_partial
        assign partial[index] = PRODUCT_WIDTH'(weighted_row(position[k].cost_weight, biased[component], index));
      end

      mvpp_smooth_compressor #(
        .WIDTH   (PRODUCT_WIDTH),
        .INPUTS  (4),
        .OUTPUTS (2)
      ) u_compressor (
        .operand (partial),
        .result  (reduced)
      );

      assign low_sum = (LOW_WIDTH + 1)'(reduced[0][LOW_WIDTH-1:0]) + (LOW_WIDTH + 1)'(reduced[1][LOW_WIDTH-1:0]);

      always_ff @(posedge stage_clock[12]) begin
        held_low <= low_sum;
        held_high[0] <= reduced[0][PRODUCT_WIDTH-1:LOW_WIDTH];
        held_high[1] <= reduced[1][PRODUCT_WIDTH-1:LOW_WIDTH];
      end

      always_ff @(posedge stage_clock[13]) begin
        held_product[PRODUCT_WIDTH-1:LOW_WIDTH] <= held_high[0] + held_high[1] + HIGH_WIDTH'(held_low[LOW_WIDTH]);
        held_product[LOW_WIDTH-1:0] <= held_low[LOW_WIDTH-1:0];
      end

      assign product[component][k] = held_product;
    end

    always_ff @(posedge stage_clock[12]) begin
      held_weight <= position[k].cost_weight;
    end

    always_ff @(posedge stage_clock[13]) begin
      delayed_weight <= held_weight;
    end

    assign cost_weight[k] = delayed_weight;
  end

  // S13 difference weights
  logic [3:0] difference_shift;
  logic [4:0] difference_weight [1:POSITIONS - 1];

  assign difference_shift = banks[stage_tag[12].bank].smooth_diff_shift;

  for (genvar k = 1; k < POSITIONS; k++) begin : g_difference
    logic [11:0] distance;
    logic [11:0] shifted_distance;
    logic [3:0] difference_step;
    logic [4:0] held_weight;

    assign distance = 12'(magnitude_x[k]) + 12'(magnitude_y[k]);
    assign shifted_distance = distance >> difference_shift;
    assign difference_step = shifted_distance > 12'd15 ? 4'd15 : shifted_distance[3:0];

    always_ff @(posedge stage_clock[13]) begin
      held_weight <= 5'd16 - 5'(difference_step);
    end

    assign difference_weight[k] = held_weight;
  end

  // S14 partial products of the dividends and the weight sum
  logic [DIVIDEND_WIDTH-1:0] partial_x [WEIGHTED_ROWS];
  logic [DIVIDEND_WIDTH-1:0] partial_y [WEIGHTED_ROWS];
  logic [SUM_WIDTH-1:0] partial_weight [WEIGHTED_ROWS];
  logic [DIVIDEND_WIDTH-1:0] reduced_x [CARRIED_ROWS];
  logic [DIVIDEND_WIDTH-1:0] reduced_y [CARRIED_ROWS];
  logic [SUM_WIDTH-1:0] reduced_weight [CARRIED_ROWS];
  logic [DIVIDEND_WIDTH-1:0] carried_x [CARRIED_ROWS];
  logic [DIVIDEND_WIDTH-1:0] carried_y [CARRIED_ROWS];
  logic [SUM_WIDTH-1:0] carried_weight [CARRIED_ROWS];

  // the centre's own difference weight is always 16
  assign partial_x[0] = DIVIDEND_WIDTH'(product[0][0]) << 4;
  assign partial_y[0] = DIVIDEND_WIDTH'(product[1][0]) << 4;
  assign partial_weight[0] = SUM_WIDTH'(cost_weight[0]) << 4;

  for (genvar k = 1; k < POSITIONS; k++) begin : g_row_position
    for (genvar index = 0; index < 4; index++) begin : g_row
      localparam int ROW = 4 * (k - 1) + index + 1;

      assign partial_x[ROW] = weighted_row(difference_weight[k], product[0][k], index);
      assign partial_y[ROW] = weighted_row(difference_weight[k], product[1][k], index);
      assign partial_weight[ROW] = SUM_WIDTH'(weighted_row(difference_weight[k], PRODUCT_WIDTH'(cost_weight[k]), index));
    end
  end

  mvpp_smooth_compressor #(
    .WIDTH   (DIVIDEND_WIDTH),
    .INPUTS  (WEIGHTED_ROWS),
    .OUTPUTS (CARRIED_ROWS)
  ) u_compressor_x (
    .operand (partial_x),
    .result  (reduced_x)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (DIVIDEND_WIDTH),
    .INPUTS  (WEIGHTED_ROWS),
    .OUTPUTS (CARRIED_ROWS)
  ) u_compressor_y (
    .operand (partial_y),
    .result  (reduced_y)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (SUM_WIDTH),
    .INPUTS  (WEIGHTED_ROWS),
    .OUTPUTS (CARRIED_ROWS)
  ) u_compressor_weight (
    .operand (partial_weight),
    .result  (reduced_weight)
  );

  always_ff @(posedge stage_clock[14]) begin
    carried_x <= reduced_x;
    carried_y <= reduced_y;
    carried_weight <= reduced_weight;
  end

  // S15 carry-save sums
  logic [DIVIDEND_WIDTH-1:0] summed_x [2];
  logic [DIVIDEND_WIDTH-1:0] summed_y [2];
  logic [SUM_WIDTH-1:0] summed_weight [2];
  logic [DIVIDEND_WIDTH-1:0] sum_rows_x [2];
  logic [DIVIDEND_WIDTH-1:0] sum_rows_y [2];
  logic [SUM_WIDTH-1:0] sum_rows_weight [2];

  mvpp_smooth_compressor #(
    .WIDTH   (DIVIDEND_WIDTH),
    .INPUTS  (CARRIED_ROWS),
    .OUTPUTS (2)
  ) u_compressor_sum_x (
    .operand (carried_x),
    .result  (summed_x)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (DIVIDEND_WIDTH),
    .INPUTS  (CARRIED_ROWS),
    .OUTPUTS (2)
  ) u_compressor_sum_y (
    .operand (carried_y),
    .result  (summed_y)
  );

  mvpp_smooth_compressor #(
    .WIDTH   (SUM_WIDTH),
    .INPUTS  (CARRIED_ROWS),
    .OUTPUTS (2)
  ) u_compressor_sum_weight (
    .operand (carried_weight),
    .result  (summed_weight)
  );

  always_ff @(posedge stage_clock[15]) begin
    sum_rows_x <= summed_x;
    sum_rows_y <= summed_y;
    sum_rows_weight <= summed_weight;
  end

  // S16 dividends and weight sum
  logic [DIVIDEND_WIDTH-1:0] dividend_x;
  logic [DIVIDEND_WIDTH-1:0] dividend_y;
  logic [SUM_WIDTH-1:0] weight_sum;

  always_ff @(posedge stage_clock[16]) begin
    dividend_x <= sum_rows_x[0] + sum_rows_x[1];
    dividend_y <= sum_rows_y[0] + sum_rows_y[1];
    weight_sum <= sum_rows_weight[0] + sum_rows_weight[1];
  end

  // S17 to S22 rounded division
  logic signed [10:0] mean_x;
  logic signed [10:0] mean_y;

  mvpp_smooth_divider u_divider (
    .stage_clock (stage_clock[17:22]),
    .dividend_x  (dividend_x),
    .dividend_y  (dividend_y),
    .weight_sum  (weight_sum),
    .mean_x      (mean_x),
    .mean_y      (mean_y)
  );

  assign smo_slot_tag = stage_tag[21];
  assign smo_tag = stage_tag[22];
  assign smo_vec = '{cost: centre_cost[22], mv_y: mean_y, mv_x: mean_x};

endmodule
