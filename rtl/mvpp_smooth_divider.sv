module mvpp_smooth_divider (
  input  logic               stage_clock [17:22],
  input  logic [23:0]        dividend_x,
  input  logic [23:0]        dividend_y,
  input  logic [11:0]        weight_sum,
  output logic signed [10:0] mean_x,
  output logic signed [10:0] mean_y
);

  localparam int COMPONENTS = 2;
  localparam int DIVIDEND_WIDTH = 24;
  localparam int REMAINDER_WIDTH = 23;
  localparam int DIVISOR_WIDTH = 13;
  localparam int WINDOW_WIDTH = 15;

  logic [DIVIDEND_WIDTH-1:0] dividend [COMPONENTS];
  logic [DIVISOR_WIDTH-1:0] divisor [17:21];
  logic [WINDOW_WIDTH-1:0] divisor_triple [17:21];
  logic signed [10:0] mean [COMPONENTS];

  assign dividend[0] = dividend_x;
  assign dividend[1] = dividend_y;

  // divisor V = 2S and its multiple 3V, carried beside the remainders
  for (genvar stage = 17; stage <= 21; stage++) begin : g_divisor
    logic [DIVISOR_WIDTH-1:0] held;
    logic [WINDOW_WIDTH-1:0] held_triple;

    if (stage == 17) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        held <= {weight_sum, 1'b0};
        held_triple <= WINDOW_WIDTH'({weight_sum, 1'b0}) + WINDOW_WIDTH'({weight_sum, 2'b00});
      end
    end else begin : g_carried
      always_ff @(posedge stage_clock[stage]) begin
        held <= divisor[stage - 1];
        held_triple <= divisor_triple[stage - 1];
      end
    end

    assign divisor[stage] = held;
    assign divisor_triple[stage] = held_triple;
  end

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    logic [12:0] upper;
    logic low_nonzero;
    logic [11:0] reduced_upper;
    logic [REMAINDER_WIDTH-1:0] decremented;
    logic non_negative;
    logic [REMAINDER_WIDTH-1:0] first_remainder;
    logic first_sign;
    logic [REMAINDER_WIDTH-1:0] remainder [17:21];
    logic [7:0] quotient [17:21];
    logic sign [17:21];

    // S17 sign and first remainder
    assign upper = dividend[c][23:11];
    assign low_nonzero = |dividend[c][10:0];
    assign reduced_upper = upper[11:0] - weight_sum;
    assign decremented = dividend[c][REMAINDER_WIDTH-1:0] - REMAINDER_WIDTH'(1);
    assign non_negative = {upper, low_nonzero} > {1'b0, weight_sum, 1'b0};

    // the dividend is 2N + 2049S, so the mean is negative exactly when it is at most 2048S.
    // A negative mean divides one less, so that its halves round away from zero.
    always_ff @(posedge stage_clock[17]) begin
      first_remainder <= non_negative ? {reduced_upper, dividend[c][10:0]} : decremented;
      first_sign <= ~non_negative;
    end

    assign remainder[17] = first_remainder;
    assign quotient[17] = '0;
    assign sign[17] = first_sign;

    // S18 to S22 radix-4 steps against V, 2V and 3V, two quotient bits each
    for (genvar stage = 18; stage <= 22; stage++) begin : g_stage
      localparam int POSITION = 2 * (22 - stage);

      logic [WINDOW_WIDTH-1:0] window;
      logic [WINDOW_WIDTH:0] difference [1:3];
      logic [1:0] digit;

      assign window = remainder[stage - 1][POSITION +: WINDOW_WIDTH];
      assign difference[1] = {1'b0, window} - (WINDOW_WIDTH + 1)'(divisor[stage - 1]);
      assign difference[2] = {1'b0, window} - (WINDOW_WIDTH + 1)'({divisor[stage - 1], 1'b0});
      assign difference[3] = {1'b0, window} - (WINDOW_WIDTH + 1)'(divisor_triple[stage - 1]);

      always_comb begin
        if (!difference[3][WINDOW_WIDTH]) begin
          digit = 2'd3;
        end else if (!difference[2][WINDOW_WIDTH]) begin
          digit = 2'd2;
        end else if (!difference[1][WINDOW_WIDTH]) begin
          digit = 2'd1;
        end else begin
          digit = 2'd0;
        end
      end

      if (stage < 22) begin : g_register
        logic [DIVISOR_WIDTH-1:0] selected;
        logic [REMAINDER_WIDTH-1:0] held_remainder;
        logic [7:0] held_quotient;
        logic held_sign;

        always_comb begin
          case (digit)
            2'd3: selected = difference[3][DIVISOR_WIDTH-1:0];
            2'd2: selected = difference[2][DIVISOR_WIDTH-1:0];
            2'd1: selected = difference[1][DIVISOR_WIDTH-1:0];
            default: selected = window[DIVISOR_WIDTH-1:0];
          endcase
        end

        always_ff @(posedge stage_clock[stage]) begin
          held_remainder <= REMAINDER_WIDTH'({selected, remainder[stage - 1][POSITION-1:0]});
          held_quotient <= {quotient[stage - 1][5:0], digit};
          held_sign <= sign[stage - 1];
        end

        assign remainder[stage] = held_remainder;
        assign quotient[stage] = held_quotient;
        assign sign[stage] = held_sign;
      end else begin : g_result
        // the quotient is the mean plus 1024, so its top bit is the inverted sign
        always_ff @(posedge stage_clock[stage]) begin
          mean[c] <= {sign[stage - 1], quotient[stage - 1], digit};
        end
      end
    end
  end

  assign mean_x = mean[0];
  assign mean_y = mean[1];

endmodule
