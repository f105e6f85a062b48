module mvpp_ingress
  import mvpp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        iso_request,
  output tag_t        slot_tag,
  output tag_t        ing_tag,
  output vector_t     ing_vec,
  output settings_t   banks [BANKS],
  output logic        error,
  output logic        block_empty
);

  // row length, median cost shift, median threshold, smoothing cost shift,
  // smoothing difference shift, occlusion threshold, confidence cost
  localparam settings_t RESET_SETTINGS = {11'(ROW_LENGTH_MAX), 3'd4, 12'd256, 3'd4, 4'd4, 12'd64, 8'd32};

  localparam logic [4:0] EMPTY_CYCLES = 5'(LATENCY - 1);

  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_dir;
  logic        beat_first_row;
  logic        beat_last_row;
  logic        beat_first_block;
  logic [4:0]  beat_row_index;
  logic        config_pending;
  logic [6:0]  config_address;
  logic [31:0] config_data;

  settings_t   shadow;
  logic [10:0] frame_length;
  logic [1:0]  bank_next;
  logic [1:0]  field_open;
  logic [10:0] row_count [2];
  logic        row_open;
  logic        flushing;
  logic [10:0] column;
  logic [10:0] row_y;
  logic [1:0]  flush_row;
  logic        row_dir;
  logic [1:0]  row_bank;
  logic        row_iso;
  logic [7:0]  row_words;
  logic        field_end;
  logic [4:0]  idle_cycles;

  logic        beat;
  logic        config_beat;
  logic        vector_beat;
  logic        fits3;
  logic        fits4;
  logic        fits8;
  logic        fits12;
  logic        length_legal;
  logic        shift_legal;
  logic        config_legal;
  logic        config_write;
  logic        row_start;
  logic        row_beat;
  logic        last_beat;
  logic        last_slot;
  logic        field_was_open;
  logic        new_field;
  logic [10:0] start_y;
  logic [10:0] start_length;
  logic        height_legal;
  settings_t   updated;
  settings_t   current;
  settings_t   loaded;
  logic        slot_valid;
  logic [10:1] protocol_error;

  // input register
  // The stream is registered at the west edge before any decode, because the
  // source's output delay leaves too little of the cycle for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // beat fields
  assign beat_dir = beat_data[38];
  assign beat_first_row = beat_data[37];
  assign beat_last_row = beat_data[36];
  assign beat_first_block = beat_data[35];
  assign beat_row_index = beat_data[34:30];

  // beat classes
  // configuration beats make no slot, so they are legal during flushes
  assign beat = beat_valid & ~flushing;
  assign config_beat = beat_valid & beat_data[39];
  assign vector_beat = beat & ~beat_data[39];
  assign row_start = vector_beat & ~row_open & beat_first_block;
  assign row_beat = vector_beat & row_open & ~beat_first_block;
  assign last_beat = (column[10:3] + 8'd1 == row_words) && (column[2:0] == 3'd7);
  assign last_slot = (column[10:3] == row_words) && (column[2:0] == 3'd1);

  // configuration write
  assign config_pending = config_beat & ~row_open;
  assign config_address = beat_data[38:32];
  assign config_data = beat_data[31:0];

  assign fits3 = config_data[31:3] == '0;
  assign fits4 = config_data[31:4] == '0;
  assign fits8 = config_data[31:8] == '0;
  assign fits12 = config_data[31:12] == '0;
  assign length_legal = config_data[31:11] == '0 && config_data[2:0] == '0 && config_data[10:0] >= 11'd16 && config_data[10:0] <= 11'(ROW_LENGTH_MAX);
  assign shift_legal = fits4 && config_data[3:0] <= 4'd11;

  always_comb begin
    case (config_address)
      ADDR_ROW_LENGTH:          config_legal = length_legal;
      ADDR_MEDIAN_COST_SHIFT:   config_legal = fits3;
      ADDR_MEDIAN_THRESHOLD:    config_legal = fits12;
      ADDR_SMOOTH_COST_SHIFT:   config_legal = fits3;
      ADDR_SMOOTH_DIFF_SHIFT:   config_legal = shift_legal;
      ADDR_OCCLUSION_THRESHOLD: config_legal = fits12;
      ADDR_CONFIDENCE_COST:     config_legal = fits8;
      default:                  config_legal = 1'b0;
    endcase
  end

  assign config_write = config_pending & config_legal;

  assign updated = {
    (config_address == ADDR_ROW_LENGTH) ? config_data[10:0] : shadow.row_length,
    (config_address == ADDR_MEDIAN_COST_SHIFT) ? config_data[2:0] : shadow.median_cost_shift,
    (config_address == ADDR_MEDIAN_THRESHOLD) ? config_data[11:0] : shadow.median_threshold,
    (config_address == ADDR_SMOOTH_COST_SHIFT) ? config_data[2:0] : shadow.smooth_cost_shift,
    (config_address == ADDR_SMOOTH_DIFF_SHIFT) ? config_data[3:0] : shadow.smooth_diff_shift,
    (config_address == ADDR_OCCLUSION_THRESHOLD) ? config_data[11:0] : shadow.occlusion_threshold,
    (config_address == ADDR_CONFIDENCE_COST) ? config_data[7:0] : shadow.confidence_cost
  };

  // a row start and a configuration beat never share a cycle, so rows read the registers
  assign current = shadow;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow <= RESET_SETTINGS;
    end else if (config_write) begin
      shadow <= updated;
    end
  end

  // row start
  // A row that opens a backward field loads the frame's row length, also when the
  // field was opened without the first-row flag.
  assign field_was_open = field_open[beat_dir];
  assign new_field = beat_first_row | ~field_was_open;
  assign start_y = new_field ? 11'd0 : row_count[beat_dir];
  assign start_length = (new_field && !beat_dir) ? current.row_length : frame_length;
  assign height_legal = start_y[1:0] == 2'd3 && start_y >= 11'd15;

  always_comb begin
    loaded = current;
    loaded.row_length = start_length;
  end

  // protocol errors
  assign protocol_error[1] = beat_valid & ~beat_data[39] & flushing;
  assign protocol_error[2] = config_beat & row_open;
  assign protocol_error[3] = vector_beat & ~row_open & ~beat_first_block;
  assign protocol_error[4] = vector_beat & row_open & beat_first_block;
  assign protocol_error[5] = config_pending & ~config_legal;
  assign protocol_error[6] = row_start & (beat_row_index != start_y[4:0]);
  assign protocol_error[7] = row_start & beat_first_row & (field_was_open | (~beat_dir & field_open[1]));
  assign protocol_error[8] = row_start & ~beat_first_row & ~field_was_open;
  assign protocol_error[9] = row_start & beat_last_row & ~height_legal;
  assign protocol_error[10] = row_start & (start_y >= 11'(FIELD_HEIGHT_MAX));

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= 1'b0;
    end else if (protocol_error != '0) begin
      error <= 1'b1;
    end
  end

  // setting banks
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_length <= 11'(ROW_LENGTH_MAX);
      bank_next <= 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        banks[b] <= RESET_SETTINGS;
      end
    end else if (row_start) begin
      if (new_field && !beat_dir) begin
        frame_length <= current.row_length;
      end
      bank_next <= (bank_next == 2'(BANKS - 1)) ? 2'd0 : bank_next + 2'd1;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_next == 2'(b)) begin
          banks[b] <= loaded;
        end
      end
    end
  end

  // fields
  always_ff @(posedge clk) begin
    if (reset) begin
      field_open <= 2'b00;
      row_count[0] <= 11'd0;
      row_count[1] <= 11'd0;
    end else if (row_start) begin
      field_open[beat_dir] <= ~(beat_last_row & height_legal);
      row_count[beat_dir] <= start_y + 11'd1;
    end
  end

  // rows and flushes
  // After the last beat the column counter runs on through the two flush slots,
  // and at a field end through two flush rows of W + 2 slots each.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_open <= 1'b0;
      flushing <= 1'b0;
      column <= 11'd0;
      row_y <= 11'd0;
      flush_row <= 2'd0;
      row_dir <= 1'b0;
      row_bank <= 2'd0;
      row_iso <= 1'b0;
      row_words <= 8'd0;
      field_end <= 1'b0;
    end else if (row_start) begin
      row_open <= 1'b1;
      column <= 11'd1;
      row_y <= start_y;
      flush_row <= 2'd0;
      row_dir <= beat_dir;
      row_bank <= bank_next;
      row_iso <= iso_request;
      row_words <= start_length[10:3];
      field_end <= beat_last_row & height_legal;
    end else if (row_beat) begin
      column <= column + 11'd1;
      if (last_beat) begin
        row_open <= 1'b0;
        flushing <= 1'b1;
      end
    end else if (flushing) begin
      if (column == 11'd0) begin
        row_iso <= iso_request;
      end
      if (!last_slot) begin
        column <= column + 11'd1;
      end else if (field_end && flush_row != 2'd2) begin
        column <= 11'd0;
        row_y <= row_y + 11'd1;
        flush_row <= flush_row + 2'd1;
      end else begin
        flushing <= 1'b0;
      end
    end
  end

  // ingress register
  assign slot_valid = row_start | row_beat | flushing;

  always_comb begin
    slot_tag.valid = slot_valid;
    slot_tag.dir = row_start ? beat_dir : row_dir;
    slot_tag.x = row_start ? 11'd0 : column;
    slot_tag.y = row_start ? start_y : row_y;
    slot_tag.flush_row = row_start ? 2'd0 : flush_row;
    slot_tag.bank = row_start ? bank_next : row_bank;
    slot_tag.iso = (row_start || (flushing && column == 11'd0)) ? iso_request : row_iso;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ing_tag <= '0;
    end else begin
      ing_tag <= slot_tag;
    end
  end

  // flush slots repeat the row's last vector
  always_ff @(posedge clk) begin
    if (row_start || row_beat) begin
      ing_vec <= beat_data[29:0];
    end
  end

  // empty pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_cycles <= EMPTY_CYCLES;
    end else if (slot_valid) begin
      idle_cycles <= 5'd0;
    end else if (idle_cycles != EMPTY_CYCLES) begin
      idle_cycles <= idle_cycles + 5'd1;
    end
  end

  assign block_empty = ~row_open & ~flushing & (idle_cycles == EMPTY_CYCLES);

endmodule
