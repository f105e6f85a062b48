module mvpp_median
  import mvpp_pkg::*;
#(
  parameter int MEDIAN_CANDIDATES = 5
) (
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t      slot_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  tag_t      ing_tag,
  input  vector_t   ing_vec,
  input  vector_t   above2,
  input  vector_t   above1,
  input  settings_t banks [BANKS],
  output tag_t      med_slot_tag,
  output tag_t      med_tag,
  output vector_t   med_vec
);

  localparam int POSITIONS = 9;
  localparam int OTHERS = POSITIONS - 1;
  localparam int WEIGHT_ROWS = 4 * OTHERS;
  localparam int PARTIAL_ROWS = 5;
  localparam int GROUPS = (MEDIAN_CANDIDATES + 2) / 3;

  // window order: centre, north, west, east, south, north-west, north-east, south-west, south-east
  localparam int POSITION_ROW [POSITIONS] = '{1, 0, 1, 1, 2, 0, 0, 2, 2};
  localparam int POSITION_COLUMN [POSITIONS] = '{1, 1, 0, 2, 1, 0, 2, 0, 2};

  // pairs (first, second) with first < second, numbered by first, then second
  function automatic int pair_offset(int first);
    return first * (2 * POSITIONS - 1 - first) / 2;
  endfunction

  function automatic int pair_of(int first, int second);
    if (first < second) begin
      return pair_offset(first) + second - first - 1;
    end
    return pair_offset(second) + first - second - 1;
  endfunction

  // the eight positions other than a candidate, in window order
  function automatic int other_position(int candidate, int number);
    return (number < candidate) ? number : number + 1;
  endfunction

  function automatic int group_size(int group);
    return (MEDIAN_CANDIDATES - 3 * group < 3) ? MEDIAN_CANDIDATES - 3 * group : 3;
  endfunction

  localparam int PAIRS = pair_offset(MEDIAN_CANDIDATES);

  initial assert (MEDIAN_CANDIDATES >= 5 && MEDIAN_CANDIDATES <= 9);

  // clock gates
  // Each stage clock runs only in cycles in which a slot enters the stage. The window also
  // holds on its own enable, so the result is the same with the gates forced open.
  logic        window_clock;
  logic [10:3] stage_clock;
  tag_t        stage_tag [2:10];

  mvpp_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (ing_tag.valid),
    .scan_en  (scan_en),
    .gated_clk(window_clock)
  );

  for (genvar stage = 3; stage <= 10; stage++) begin : g_stage_gate
    mvpp_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_tag[stage - 1].valid),
      .scan_en  (scan_en),
      .gated_clk(stage_clock[stage])
    );
  end

  // slot tags
  always_ff @(posedge clk) begin
    stage_tag[2] <= ing_tag;
    for (int stage = 3; stage <= 10; stage++) begin
      stage_tag[stage] <= stage_tag[stage - 1];
    end
    if (reset) begin
      for (int stage = 2; stage <= 10; stage++) begin
        stage_tag[stage].valid <= 1'b0;
      end
    end
  end

  assign med_slot_tag = stage_tag[9];
  assign med_tag = stage_tag[10];

  // S2 window
  // The edges are replicated as columns enter, so the window already holds the clamped
  // neighbourhood of its slot. A row's column 0 also fills the centre column, and the
  // flush column at x == W repeats the east column.
  // The edges are decoded a cycle ahead from the tag entering the ingress register,
  // and the line buffers already replicate the top row into above2.
  logic [10:0] row_length;
  logic        left_edge;
  logic        right_edge;
  logic        bottom_edge;
  vector_t     column [3];
  vector_t     incoming [3];
  vector_t     window [3][3];

  assign row_length = banks[slot_tag.bank].row_length;

  always_ff @(posedge clk) begin
    left_edge <= slot_tag.x == 11'd0;
    right_edge <= slot_tag.x == row_length;
    bottom_edge <= slot_tag.flush_row == 2'd1;
  end

  assign column[0] = above2;
  assign column[1] = above1;
  assign column[2] = bottom_edge ? above1 : ing_vec;

  for (genvar row = 0; row < 3; row++) begin : g_incoming
    assign incoming[row] = right_edge ? window[row][2] : column[row];
  end

  always_ff @(posedge window_clock) begin
    if (ing_tag.valid) begin
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= window[row][1];
        window[row][1] <= left_edge ? incoming[row] : window[row][2];
        window[row][2] <= incoming[row];
      end
    end
  end

  // S3 component differences, weights and threshold product
  logic [2:0]  median_cost_shift;
  logic [11:0] median_threshold;
  vector_t     position [POSITIONS];
  logic [4:0]  weight_next [POSITIONS];
  logic [10:0] magnitude_x_next [PAIRS];
  logic [10:0] magnitude_y_next [PAIRS];
  logic        negative_x_next [PAIRS];
  logic        negative_y_next [PAIRS];
  logic [19:0] threshold_rows [9];
  logic [19:0] threshold_next [2];

  logic [4:0]  weight_s3 [POSITIONS];
  logic [10:0] magnitude_x_s3 [PAIRS];
  logic [10:0] magnitude_y_s3 [PAIRS];
  logic        negative_x_s3 [PAIRS];
  logic        negative_y_s3 [PAIRS];
  logic [19:0] threshold_s3 [2];
  vector_t     candidate_s3 [MEDIAN_CANDIDATES];

  assign median_cost_shift = banks[stage_tag[2].bank].median_cost_shift;
  assign median_threshold = banks[stage_tag[2].bank].median_threshold;

  for (genvar index = 0; index < POSITIONS; index++) begin : g_position
    logic [7:0] shifted_cost;
    logic [3:0] cost_level;

    assign position[index] = window[POSITION_ROW[index]][POSITION_COLUMN[index]];
    assign shifted_cost = position[index].cost >> median_cost_shift;
    assign cost_level = (shifted_cost > 8'd15) ? 4'd15 : shifted_cost[3:0];
    assign weight_next[index] = 5'd16 - {1'b0, cost_level};
  end

  for (genvar first = 0; first < MEDIAN_CANDIDATES; first++) begin : g_first
    for (genvar second = first + 1; second < POSITIONS; second++) begin : g_second
      localparam int PAIR = pair_of(first, second);

      mvpp_median_difference u_difference_x (
        .first    (position[first].mv_x),
        .second   (position[second].mv_x),
        .magnitude(magnitude_x_next[PAIR]),
        .negative (negative_x_next[PAIR])
      );

      mvpp_median_difference u_difference_y (
        .first    (position[first].mv_y),
        .second   (position[second].mv_y),
        .magnitude(magnitude_y_next[PAIR]),
        .negative (negative_y_next[PAIR])
      );
    end
  end

  // MT * (256 - c0) is summed as MT * ~c0 + MT
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_threshold_row
    assign threshold_rows[bit_index] = {8'd0, median_threshold & {12{~position[0].cost[bit_index]}}} << bit_index;
  end

  assign threshold_rows[8] = {8'd0, median_threshold};

  mvpp_median_compressor #(
    .ROWS       (9),
    .WIDTH      (20),
    .RESULT_ROWS(2)
  ) u_threshold_compressor (
    .rows  (threshold_rows),
    .result(threshold_next)
  );

  always_ff @(posedge stage_clock[3]) begin
    weight_s3 <= weight_next;
    magnitude_x_s3 <= magnitude_x_next;
    magnitude_y_s3 <= magnitude_y_next;
    negative_x_s3 <= negative_x_next;
    negative_y_s3 <= negative_y_next;
    threshold_s3 <= threshold_next;
    for (int candidate = 0; candidate < MEDIAN_CANDIDATES; candidate++) begin
      candidate_s3[candidate] <= position[candidate];
    end
  end

  // S4 distances and threshold
  logic [11:0] distance_next [PAIRS];
  logic [19:0] threshold_sum;

  logic [4:0]  weight_s4 [POSITIONS];
  logic [11:0] distance_s4 [PAIRS];
  logic [11:0] threshold_s4;
  vector_t     candidate_s4 [MEDIAN_CANDIDATES];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_distance
    mvpp_median_distance u_distance (
      .magnitude_x(magnitude_x_s3[pair]),
      .negative_x (negative_x_s3[pair]),
      .magnitude_y(magnitude_y_s3[pair]),
      .negative_y (negative_y_s3[pair]),
      .distance   (distance_next[pair])
    );
  end

  mvpp_median_adder #(
    .WIDTH(20)
  ) u_threshold_adder (
    .first   (threshold_s3[0]),
    .second  (threshold_s3[1]),
    .carry_in(1'b0),
    .sum     (threshold_sum)
  );

  always_ff @(posedge stage_clock[4]) begin
    weight_s4 <= weight_s3;
    distance_s4 <= distance_next;
    threshold_s4 <= threshold_sum[19:8];
    candidate_s4 <= candidate_s3;
  end

  // S5 weighted distances down to five rows, replacement test and the outcome of each candidate
  // A weight of 16 has no other bit set, so its row shares the row of bit 3.
  logic [18:0] partial_next [MEDIAN_CANDIDATES][PARTIAL_ROWS];
  vector_t     outcome_next [MEDIAN_CANDIDATES];

  logic [18:0] partial_s5 [MEDIAN_CANDIDATES][PARTIAL_ROWS];
  vector_t     outcome_s5 [MEDIAN_CANDIDATES];

  for (genvar candidate = 0; candidate < MEDIAN_CANDIDATES; candidate++) begin : g_weighted
    logic [18:0] rows [WEIGHT_ROWS];

    for (genvar number = 0; number < OTHERS; number++) begin : g_other
      localparam int OTHER = other_position(candidate, number);

      logic [11:0] distance;
      logic [4:0]  weight;

      assign distance = distance_s4[pair_of(candidate, OTHER)];
      assign weight = weight_s4[OTHER];
      assign rows[4 * number] = {7'd0, distance & {12{weight[0]}}};
      assign rows[4 * number + 1] = {6'd0, distance & {12{weight[1]}}, 1'b0};
      assign rows[4 * number + 2] = {5'd0, distance & {12{weight[2]}}, 2'b0};
      assign rows[4 * number + 3] = {4'd0, distance & {12{weight[3]}}, 3'b0} | {3'd0, distance & {12{weight[4]}}, 4'b0};
    end

    mvpp_median_compressor #(
      .ROWS       (WEIGHT_ROWS),
      .WIDTH      (19),
      .RESULT_ROWS(PARTIAL_ROWS)
    ) u_compressor (
      .rows  (rows),
      .result(partial_next[candidate])
    );

    if (candidate == 0) begin : g_centre
      assign outcome_next[candidate] = candidate_s4[0];
    end else begin : g_replace
      logic replace;

      mvpp_median_less #(
        .WIDTH(12)
      ) u_less (
        .first (threshold_s4),
        .second(distance_s4[pair_of(0, candidate)]),
        .less  (replace)
      );

      assign outcome_next[candidate] = replace ? candidate_s4[candidate] : candidate_s4[0];
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    partial_s5 <= partial_next;
    outcome_s5 <= outcome_next;
  end

  // S6 two rows per score
  logic [18:0] sum_next [MEDIAN_CANDIDATES][2];

  logic [18:0] sum_s6 [MEDIAN_CANDIDATES][2];
  vector_t     outcome_s6 [MEDIAN_CANDIDATES];

  for (genvar candidate = 0; candidate < MEDIAN_CANDIDATES; candidate++) begin : g_sum
    mvpp_median_compressor #(
      .ROWS       (PARTIAL_ROWS),
      .WIDTH      (19),
      .RESULT_ROWS(2)
    ) u_compressor (
      .rows  (partial_s5[candidate]),
      .result(sum_next[candidate])
    );
  end

  always_ff @(posedge stage_clock[6]) begin
    sum_s6 <= sum_next;
    outcome_s6 <= outcome_s5;
  end

  // S7 scores
  logic [18:0] score_next [MEDIAN_CANDIDATES];

  logic [18:0] score_s7 [MEDIAN_CANDIDATES];
  vector_t     outcome_s7 [MEDIAN_CANDIDATES];

  for (genvar candidate = 0; candidate < MEDIAN_CANDIDATES; candidate++) begin : g_score
    mvpp_median_adder #(
      .WIDTH(19)
    ) u_adder (
      .first   (sum_s6[candidate][0]),
      .second  (sum_s6[candidate][1]),
      .carry_in(1'b0),
      .sum     (score_next[candidate])
    );
  end

  always_ff @(posedge stage_clock[7]) begin
    score_s7 <= score_next;
    outcome_s7 <= outcome_s6;
  end

  // S8 lowest score of each group of three
  logic [18:0] group_score_next [GROUPS];
  vector_t     group_outcome_next [GROUPS];

  logic [18:0] group_score_s8 [GROUPS];
  vector_t     group_outcome_s8 [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int SIZE = group_size(group);

    logic [18:0]     score [SIZE];
    logic [SIZE-1:0] wins;

    for (genvar member = 0; member < SIZE; member++) begin : g_member
      assign score[member] = score_s7[3 * group + member];
    end

    if (SIZE == 1) begin : g_single
      assign wins = 1'b1;
    end else begin : g_compare
      mvpp_median_argmin #(
        .COUNT(SIZE)
      ) u_argmin (
        .score(score),
        .wins (wins)
      );
    end

    // one-hot select
    always_comb begin
      group_score_next[group] = '0;
      group_outcome_next[group] = '0;
      for (int member = 0; member < SIZE; member++) begin
        group_score_next[group] |= score[member] & {19{wins[member]}};
        group_outcome_next[group] |= outcome_s7[3 * group + member] & {30{wins[member]}};
      end
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    group_score_s8 <= group_score_next;
    group_outcome_s8 <= group_outcome_next;
  end

  // S9 lowest score of the window, S10 output register
  logic [GROUPS-1:0] group_wins;
  vector_t           best_outcome;
  vector_t           result_s9;

  mvpp_median_argmin #(
    .COUNT(GROUPS)
  ) u_argmin (
    .score(group_score_s8),
    .wins (group_wins)
  );

  always_comb begin
    best_outcome = '0;
    for (int group = 0; group < GROUPS; group++) begin
      best_outcome |= group_outcome_s8[group] & {30{group_wins[group]}};
    end
  end

  always_ff @(posedge stage_clock[9]) begin
    result_s9 <= best_outcome;
  end

  always_ff @(posedge stage_clock[10]) begin
    med_vec <= result_s9;
  end

endmodule
