module mvpp_smooth_divider (
  input  logic               stage_clock [16:20],
  input  logic signed [22:0] numerator_x,
  input  logic signed [22:0] numerator_y,
  input  logic [11:0]        weight_sum,
  output logic signed [10:0] mean_x,
  output logic signed [10:0] mean_y
);

  localparam int COMPONENTS = 2;
  localparam int NUMERATOR_WIDTH = 23;
  localparam int QUOTIENT_BITS = 11;
  localparam int REMAINDER_WIDTH = 24;
  localparam int DIVISOR_WIDTH = 13;
  localparam int WINDOW_WIDTH = DIVISOR_WIDTH + 1;

  // quotient bits resolved in each stage, most significant first
  localparam int FIRST_BIT [16:20] = '{10, 9, 6, 3, 0};
  localparam int LAST_BIT [16:20] = '{10, 7, 4, 1, 0};

  logic signed [NUMERATOR_WIDTH-1:0] numerator [COMPONENTS];
  logic [DIVISOR_WIDTH-1:0] divisor [15:19];
  logic signed [10:0] mean [COMPONENTS];

  assign numerator[0] = numerator_x;
  assign numerator[1] = numerator_y;

  // divisor 2S, carried beside the remainders
  assign divisor[15] = {weight_sum, 1'b0};

  for (genvar stage = 16; stage <= 19; stage++) begin : g_divisor
    logic [DIVISOR_WIDTH-1:0] held;

    always_ff @(posedge stage_clock[stage]) begin
      held <= divisor[stage - 1];
    end

    assign divisor[stage] = held;
  end

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    logic negative_in;
    logic [REMAINDER_WIDTH-1:0] dividend;
    logic [QUOTIENT_BITS-1:0] quotient [15:19];
    logic negative [15:19];

    // S16 dividend 2|N| + S
    assign negative_in = numerator[c][NUMERATOR_WIDTH-1];
    assign dividend = REMAINDER_WIDTH'(weight_sum) + {numerator[c] ^ {NUMERATOR_WIDTH{negative_in}}, negative_in} + negative_in;

    assign quotient[15] = '0;
    assign negative[15] = negative_in;

    for (genvar stage = 16; stage <= 20; stage++) begin : g_stage
      logic [QUOTIENT_BITS-1:0] resolved;

      // restoring steps, one quotient bit each, the remainder below divisor * 2**position
      for (genvar position = FIRST_BIT[stage]; position >= LAST_BIT[stage]; position--) begin : g_step
        logic [position + WINDOW_WIDTH - 1:0] step_in;
        logic [WINDOW_WIDTH-1:0] window;
        logic [WINDOW_WIDTH:0] difference;
        logic taken;

        if (stage == 16 && position == FIRST_BIT[stage]) begin : g_dividend
          assign step_in = dividend;
        end else if (position == FIRST_BIT[stage]) begin : g_entry
          assign step_in = g_stage[stage - 1].g_register.held_remainder;
        end else begin : g_chain
          assign step_in = g_step[position + 1].g_remainder.step_out;
        end

        assign window = step_in[position +: WINDOW_WIDTH];
        assign difference = {1'b0, window} - {2'b00, divisor[stage - 1]};
        assign taken = ~difference[WINDOW_WIDTH];
        assign resolved[position] = taken;

        // the last step needs no remainder
        if (position > 0) begin : g_remainder
          logic [DIVISOR_WIDTH-1:0] selected;
          logic [position + DIVISOR_WIDTH - 1:0] step_out;

          assign selected = taken ? difference[DIVISOR_WIDTH-1:0] : window[DIVISOR_WIDTH-1:0];
          assign step_out = {selected, step_in[position-1:0]};
        end
      end

      for (genvar position = 0; position < QUOTIENT_BITS; position++) begin : g_bit
        if (position > FIRST_BIT[stage]) begin : g_earlier
          assign resolved[position] = quotient[stage - 1][position];
        end else if (position < LAST_BIT[stage]) begin : g_later
          assign resolved[position] = 1'b0;
        end
      end

      if (stage < 20) begin : g_register
        logic [LAST_BIT[stage] + DIVISOR_WIDTH - 1:0] held_remainder;
        logic [QUOTIENT_BITS-1:0] held_quotient;
        logic held_negative;

        always_ff @(posedge stage_clock[stage]) begin
          held_remainder <= g_step[LAST_BIT[stage]].g_remainder.step_out;
          held_quotient <= resolved;
          held_negative <= negative[stage - 1];
        end

        assign quotient[stage] = held_quotient;
        assign negative[stage] = held_negative;
      end else begin : g_sign
        always_ff @(posedge stage_clock[stage]) begin
          mean[c] <= negative[stage - 1] ? -$signed(resolved) : $signed(resolved);
        end
      end
    end
  end

  assign mean_x = mean[0];
  assign mean_y = mean[1];

endmodule
