module mvpp_consistency
  import mvpp_pkg::*;
(
  input  logic       clk,
  input  logic       region_reset,
  input  logic       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t       smo_slot_tag,
  input  tag_t       smo_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  vector_t    smo_vec,
  input  settings_t  banks [BANKS],
  output logic [1:0] region_class,
  output logic       region_scan_out
);

  localparam int BUFFERS = 6;

  function automatic logic [2:0] modulo6(input logic [8:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    logic [1:0] modulo3;
    digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]} + {2'b00, value[7:6]} + {3'b000, value[8]};
    folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
    case (folded)
      3'd0, 3'd3, 3'd6: modulo3 = 2'd0;
      3'd1, 3'd4: modulo3 = 2'd1;
      default: modulo3 = 2'd2;
    endcase
    case ({modulo3, value[0]})
      3'b00_0: modulo6 = 3'd0;
      3'b01_1: modulo6 = 3'd1;
      3'b10_0: modulo6 = 3'd2;
      3'b00_1: modulo6 = 3'd3;
      3'b01_0: modulo6 = 3'd4;
      default: modulo6 = 3'd5;
    endcase
  endfunction

  logic region_clk;
  logic region_active;

  // S20 slot decode
  logic [10:0] next_row_length;
  logic        row_end;
  logic [10:0] row_length;
  logic        output_slot;
  logic        fill_slot;
  logic [10:0] block_x;
  logic [10:0] block_y;
  logic [8:0]  coarse_row;
  logic [14:0] target_x;
  logic signed [11:0] row_offset;
  logic signed [5:0]  row_delta;
  logic        row_delta_near;

  // S21 target and block sums
  logic        s21_valid;
  logic        s21_fill;
  logic        s21_fetch;
  logic        s21_row_start;
  logic        s21_row_end;
  logic        s21_field_start;
  logic        s21_word_first;
  logic        s21_word_last;
  logic [1:0]  s21_phase;
  logic [8:0]  s21_coarse_row;
  logic [2:0]  s21_coarse_buffer;
  logic [7:0]  s21_address;
  logic [14:0] s21_target_x;
  logic [10:0] s21_row_length;
  logic signed [9:0]  s21_target_row;
  vector_t     s21_vec;
  logic [1:0]  s21_bank;
  logic        sum_restart;
  logic signed [12:0] sum_x [2];
  logic signed [12:0] sum_y [2];
  logic [2:0]  fill_buffer;
  logic        fill_plain;

  // S22 macro access and coarse-row state
  logic        target_x_inside;
  logic        fetch;
  logic [BUFFERS-1:0] row_match;
  logic [BUFFERS-1:0] ram_read;
  logic [BUFFERS-1:0] ram_write;
  logic [63:0] ram_read_data [BUFFERS];
  logic [63:0] fill_old;
  logic [63:0] fill_word;
  logic [8:0]  buffer_row [BUFFERS];
  logic [BUFFERS-1:0] buffer_valid;
  logic [BUFFERS-1:0] buffer_clean;
  logic        s22_valid;
  logic        s22_checked;
  logic [BUFFERS-1:0] s22_match;
  logic        s22_cell;
  vector_t     s22_vec;
  logic [1:0]  s22_bank;

  // S23 read wait
  logic        s23_valid;
  logic        s23_checked;
  logic [BUFFERS-1:0] s23_match;
  logic        s23_cell;
  vector_t     s23_vec;
  logic [1:0]  s23_bank;

  // S24 coarse average
  logic [63:0] coarse_word;
  logic [29:0] coarse_cell;
  logic        s24_valid;
  logic        s24_checked;
  logic signed [10:0] s24_backward_x;
  logic signed [10:0] s24_backward_y;
  vector_t     s24_vec;
  logic [1:0]  s24_bank;

  // S25 forward-backward sum
  logic signed [11:0] loop_x;
  logic signed [11:0] loop_y;
  logic        s25_valid;
  logic        s25_checked;
  logic [11:0] s25_folded_x;
  logic [11:0] s25_folded_y;
  logic        s25_negative_x;
  logic        s25_negative_y;
  logic [11:0] s25_threshold;
  logic        s25_confident;

  // S26 class
  // verilator lint_off UNUSEDSIGNAL
  logic signed [13:0] threshold_margin;
  // verilator lint_on UNUSEDSIGNAL
  logic        s26_valid;

  // region clock
  assign region_active = region_reset | smo_tag.valid | s21_valid | s22_valid | s23_valid | s24_valid | s25_valid | s26_valid;

  mvpp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(region_active),
    .scan_en(scan_en),
    .gated_clk(region_clk)
  );

  // output block and coarse row
  // The slot's range tests are made a cycle ahead from the tag entering the
  // smoothing's last stage, on the free-running clock so that they follow every cycle.
  // They are reset with the region, so that a reset of any width, one cycle included,
  // leaves no slot behind it.
  assign next_row_length = banks[smo_slot_tag.bank].row_length;

  always_ff @(posedge clk) begin
    if (region_reset) begin
      output_slot <= 1'b0;
      row_end <= 1'b0;
    end else begin
      output_slot <= smo_slot_tag.valid && smo_slot_tag.x >= 11'd2 && smo_slot_tag.x <= next_row_length + 11'd1 && smo_slot_tag.y >= 11'd2;
      row_end <= smo_slot_tag.x == next_row_length + 11'd1;
    end
  end

  assign row_length = banks[smo_tag.bank].row_length;
  assign fill_slot = output_slot && !smo_tag.dir;
  assign block_x = smo_tag.x - 11'd2;
  assign block_y = smo_tag.y - 11'd2;
  assign coarse_row = block_y[10:2];

  // forward target
  assign target_x = {block_x, 4'b1000} + 15'(smo_vec.mv_x);
  assign row_offset = 12'(smo_vec.mv_y) + $signed({6'b0, block_y[1:0], 4'b1000});
  assign row_delta = 6'(row_offset >>> 6);
  assign row_delta_near = row_delta >= -6'sd2 && row_delta <= 6'sd2;

  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s21_valid <= 1'b0;
      s21_fill <= 1'b0;
      s21_fetch <= 1'b0;
    end else begin
      s21_valid <= smo_tag.valid;
      s21_fill <= fill_slot;
      s21_fetch <= output_slot && smo_tag.dir && row_delta_near;
    end
  end

  always_ff @(posedge region_clk) begin
    s21_row_start <= block_x == 11'd0;
    s21_row_end <= row_end;
    s21_field_start <= block_y == 11'd0;
    s21_word_first <= block_x[2:0] == 3'd0;
    s21_word_last <= block_x[2:0] == 3'd7;
    s21_phase <= block_y[1:0];
    s21_coarse_row <= coarse_row;
    s21_coarse_buffer <= modulo6(coarse_row);
    s21_address <= smo_tag.dir ? target_x[14:7] : block_x[10:3];
    s21_target_x <= target_x;
    s21_row_length <= row_length;
    s21_target_row <= $signed({1'b0, coarse_row}) + 10'($signed(row_delta[2:0]));
    s21_vec <= smo_vec;
    s21_bank <= smo_tag.bank;
  end

  // block sums of the two coarse cells of a word
  assign sum_restart = block_x[1:0] == 2'd0;

  for (genvar c = 0; c < 2; c++) begin : g_cell_sum
    logic signed [12:0] base_x;
    logic signed [12:0] base_y;

    assign base_x = sum_restart ? '0 : sum_x[c];
    assign base_y = sum_restart ? '0 : sum_y[c];

    // Clear the sums on the region's reset, although a restart discards them. Synthesis merges
    // the restart into the adder with the old sum in both polarities, so an unreset sum stays X
    // in a gate simulation even where the hardware ignores it.
    always_ff @(posedge region_clk) begin
      if (region_reset) begin
        sum_x[c] <= '0;
        sum_y[c] <= '0;
      end else if (fill_slot && block_x[2] == 1'(c)) begin
        sum_x[c] <= base_x + 13'(smo_vec.mv_x);
        sum_y[c] <= base_y + 13'(smo_vec.mv_y);
      end
    end
  end

  // a target left of the field (down to -1016) reads above 31,000 as unsigned, beyond every 16 W
  assign target_x_inside = s21_target_x < {s21_row_length, 4'b0000};
  assign fetch = s21_fetch && target_x_inside && !s21_target_row[9];

  // a valid coarse row Y always sits in buffer Y mod 6, so a row-number match selects the buffer
  // of the target without a modulo on the fetch path
  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      row_match[i] = buffer_valid[i] && buffer_row[i] == s21_target_row[8:0];
    end
  end

  // macro requests
  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      ram_read[i] = !region_reset && ((fetch && row_match[i]) || (s21_fill && s21_phase != 2'd0 && s21_word_first && s21_coarse_buffer == 3'(i)));
      ram_write[i] = !region_reset && s21_fill && s21_word_last && s21_coarse_buffer == 3'(i);
    end
  end

  // read-modify-write of the filled word
  // the old word is registered from the macro's held read data, which is stable from two cycles
  // after the read at the word's first block until the write at its last block
  always_ff @(posedge region_clk) begin
    if (fill_slot) begin
      fill_buffer <= modulo6(coarse_row);
      fill_plain <= block_y[1:0] == 2'd0;
    end
  end

  always_ff @(posedge region_clk) begin
    fill_old <= fill_plain ? '0 : ram_read_data[fill_buffer];
  end

  always_comb begin
    fill_word = '0;
    for (int c = 0; c < 2; c++) begin
      fill_word[30*c +: 15] = fill_old[30*c +: 15] + 15'(sum_x[c]);
      fill_word[30*c+15 +: 15] = fill_old[30*c+15 +: 15] + 15'(sum_y[c]);
    end
  end

  for (genvar i = 0; i < BUFFERS; i++) begin : g_coarse
    mvpp_sram_256x64 u_ram (
      .clk(region_clk),
      .read(ram_read[i]),
      .write(ram_write[i]),
      .address(s21_address),
      .write_data(fill_word),
      .read_data(ram_read_data[i])
    );
  end

  // coarse-row state
  always_ff @(posedge region_clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      if (region_reset) begin
        buffer_valid[i] <= 1'b0;
        buffer_clean[i] <= 1'b0;
      end else if (s21_fill && s21_row_start && s21_coarse_buffer == 3'(i) && s21_phase == 2'd0) begin
        buffer_row[i] <= s21_coarse_row;
        buffer_valid[i] <= 1'b0;
        buffer_clean[i] <= 1'b1;
      end else if (s21_fill && s21_row_start && s21_field_start) begin
        buffer_valid[i] <= 1'b0;
        buffer_clean[i] <= 1'b0;
      end else if (s21_fill && s21_row_end && s21_coarse_buffer == 3'(i) && s21_phase == 2'd3) begin
        buffer_valid[i] <= buffer_clean[i];
      end
    end
  end

  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s22_valid <= 1'b0;
      s22_checked <= 1'b0;
    end else begin
      s22_valid <= s21_valid;
      s22_checked <= fetch && |row_match;
    end
  end

  always_ff @(posedge region_clk) begin
    s22_match <= row_match;
    s22_cell <= s21_target_x[6];
    s22_vec <= s21_vec;
    s22_bank <= s21_bank;
  end

  // read data arrives
  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s23_valid <= 1'b0;
      s23_checked <= 1'b0;
    end else begin
      s23_valid <= s22_valid;
      s23_checked <= s22_checked;
    end
  end

  always_ff @(posedge region_clk) begin
    s23_match <= s22_match;
    s23_cell <= s22_cell;
    s23_vec <= s22_vec;
    s23_bank <= s22_bank;
  end

  // coarse average
  always_comb begin
    coarse_word = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      coarse_word = coarse_word | (ram_read_data[i] & {64{s23_match[i]}});
    end
  end

  assign coarse_cell = s23_cell ? coarse_word[59:30] : coarse_word[29:0];

  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s24_valid <= 1'b0;
      s24_checked <= 1'b0;
    end else begin
      s24_valid <= s23_valid;
      s24_checked <= s23_checked;
    end
  end

  always_ff @(posedge region_clk) begin
    s24_backward_x <= 11'($signed(coarse_cell[14:0]) >>> 4);
    s24_backward_y <= 11'($signed(coarse_cell[29:15]) >>> 4);
    s24_vec <= s23_vec;
    s24_bank <= s23_bank;
  end

  // forward-backward sum, folded to ones' complement magnitude
  assign loop_x = 12'(s24_vec.mv_x) + 12'(s24_backward_x);
  assign loop_y = 12'(s24_vec.mv_y) + 12'(s24_backward_y);

  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s25_valid <= 1'b0;
      s25_checked <= 1'b0;
    end else begin
      s25_valid <= s24_valid;
      s25_checked <= s24_checked;
    end
  end

  always_ff @(posedge region_clk) begin
    s25_folded_x <= loop_x ^ {12{loop_x[11]}};
    s25_folded_y <= loop_y ^ {12{loop_y[11]}};
    s25_negative_x <= loop_x[11];
    s25_negative_y <= loop_y[11];
    s25_threshold <= banks[s24_bank].occlusion_threshold;
    s25_confident <= s24_vec.cost <= banks[s24_bank].confidence_cost;
  end

  // class
  // the sign corrections of both magnitudes and the threshold (~T = -T - 1) go into one sum,
  // which is negative exactly when the error is at or below the threshold
  assign threshold_margin = 14'(s25_folded_x) + 14'(s25_folded_y) + 14'(s25_negative_x) + 14'(s25_negative_y) + ~14'(s25_threshold);

  always_ff @(posedge region_clk) begin
    if (region_reset) begin
      s26_valid <= 1'b0;
      region_class <= 2'd0;
    end else begin
      s26_valid <= s25_valid;
      if (!s25_checked) begin
        region_class <= 2'd0;
      end else if (!threshold_margin[13]) begin
        region_class <= 2'd1;
      end else if (s25_confident) begin
        region_class <= 2'd3;
      end else begin
        region_class <= 2'd2;
      end
    end
  end

  assign region_scan_out = 1'b0;

endmodule
