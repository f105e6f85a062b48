package mvpp_model_pkg;

  localparam int LATENCY = 30;
  // slots reach the model's region step at the last cycle before their output is
  // checked, and the bench gives it the domain reset seen 3 cycles earlier
  localparam int REGION_DELAY = LATENCY - 1;
  localparam int ROW_LENGTH_MAX = 1920;
  localparam int FIELD_HEIGHT_MAX = 1080;

  // three-valued flags for events whose vclk cycle the bench cannot pin down
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int EITHER = 2;

  // class check modes
  localparam int CLASS_EXACT = 0;
  localparam int CLASS_OR_ZERO = 1;
  localparam int CLASS_ANY = 2;

  localparam int DX [9] = '{0, 0, -1, 1, 0, -1, 1, -1, 1};
  localparam int DY [9] = '{0, -1, 0, 0, 1, -1, -1, 1, 1};

  typedef struct {
    int x;
    int y;
    int cost;
  } motion_t;

  typedef struct {
    int row_length;
    int median_cost_shift;
    int median_threshold;
    int smooth_cost_shift;
    int smooth_diff_shift;
    int occlusion_threshold;
    int confidence_cost;
  } row_settings_t;

  typedef struct {
    longint      slot_cycle;
    logic [40:0] data;
    int          class_mode;
  } expected_t;

  typedef struct {
    longint        due;
    longint        slot_cycle;
    int            dir;
    int            x;
    int            y;
    bit            last_row;
    motion_t       smoothed;
    row_settings_t bank;
    int            iso;
  } region_job_t;

  // three-valued logic
  function automatic int and3(int a, int b);
    if (a == NO || b == NO) return NO;
    if (a == YES && b == YES) return YES;
    return EITHER;
  endfunction

  function automatic int not3(int a);
    if (a == EITHER) return EITHER;
    return a == YES ? NO : YES;
  endfunction

  // arithmetic
  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int distance(motion_t a, motion_t b);
    return magnitude(a.x - b.x) + magnitude(a.y - b.y);
  endfunction

  function automatic int cost_weight(int cost, int shift);
    int scaled;
    scaled = cost >> shift;
    return 16 - (scaled > 15 ? 15 : scaled);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int floor_shift(int value, int bits);
    return value >>> bits;
  endfunction

  function automatic longint median_score(motion_t window [9], int weight [9], int candidate);
    longint score;
    score = 0;
    for (int j = 0; j < 9; j++)
      if (j != candidate)
        score += longint'(weight[j]) * distance(window[candidate], window[j]);
    return score;
  endfunction

  function automatic motion_t vector_median(motion_t window [9], row_settings_t settings, int candidates);
    int     weight [9];
    int     best;
    longint best_score;
    longint score;
    int     threshold;
    for (int k = 0; k < 9; k++)
      weight[k] = cost_weight(window[k].cost, settings.median_cost_shift);
    best = 0;
    best_score = median_score(window, weight, 0);
    for (int i = 1; i < candidates; i++) begin
      score = median_score(window, weight, i);
      if (score < best_score) begin
        best = i;
        best_score = score;
      end
    end
    threshold = (settings.median_threshold * (256 - window[0].cost)) >> 8;
    if (best != 0 && distance(window[0], window[best]) > threshold)
      return window[best];
    return window[0];
  endfunction

  function automatic int rounded_mean(longint numerator, longint weight_sum);
    longint quotient;
    quotient = (2 * (numerator < 0 ? -numerator : numerator) + weight_sum) / (2 * weight_sum);
    return int'(numerator < 0 ? -quotient : quotient);
  endfunction

  function automatic motion_t smooth(motion_t window [9], row_settings_t settings);
    longint  weight_sum;
    longint  sum_x;
    longint  sum_y;
    int      weight;
    motion_t result;
    weight_sum = 0;
    sum_x = 0;
    sum_y = 0;
    for (int k = 0; k < 9; k++) begin
      weight = cost_weight(window[k].cost, settings.smooth_cost_shift)
             * cost_weight(distance(window[k], window[0]), settings.smooth_diff_shift);
      weight_sum += weight;
      sum_x += longint'(weight) * window[k].x;
      sum_y += longint'(weight) * window[k].y;
    end
    result.x = rounded_mean(sum_x, weight_sum);
    result.y = rounded_mean(sum_y, weight_sum);
    result.cost = window[0].cost;
    return result;
  endfunction

  function automatic int target_coarse(int block, int component);
    return floor_shift(16 * block + 8 + component, 6);
  endfunction

  function automatic int checked_class(motion_t forward, int coarse_sum_x, int coarse_sum_y, row_settings_t settings);
    int backward_x;
    int backward_y;
    backward_x = floor_shift(coarse_sum_x, 4);
    backward_y = floor_shift(coarse_sum_y, 4);
    if (magnitude(forward.x + backward_x) + magnitude(forward.y + backward_y) > settings.occlusion_threshold)
      return 1;
    return forward.cost <= settings.confidence_cost ? 3 : 2;
  endfunction

  function automatic motion_t beat_motion(logic [39:0] beat);
    motion_t result;
    result.x = int'($signed(beat[10:0]));
    result.y = int'($signed(beat[21:11]));
    result.cost = int'(beat[29:22]);
    return result;
  endfunction

  function automatic logic [29:0] motion_word(motion_t value);
    logic [10:0] x_bits;
    logic [10:0] y_bits;
    logic [7:0]  cost_bits;
    x_bits = value.x[10:0];
    y_bits = value.y[10:0];
    cost_bits = value.cost[7:0];
    return {cost_bits, y_bits, x_bits};
  endfunction

  // register decode, 0 when the address or the data is illegal
  function automatic bit write_setting(inout row_settings_t shadow, logic [6:0] address, logic [31:0] data);
    case (address)
      7'h00: begin
        if (data < 16 || data > ROW_LENGTH_MAX || data[2:0] != 0) return 0;
        shadow.row_length = int'(data);
      end
      7'h01: begin
        if (data > 7) return 0;
        shadow.median_cost_shift = int'(data);
      end
      7'h02: begin
        if (data > 4095) return 0;
        shadow.median_threshold = int'(data);
      end
      7'h03: begin
        if (data > 7) return 0;
        shadow.smooth_cost_shift = int'(data);
      end
      7'h04: begin
        if (data > 11) return 0;
        shadow.smooth_diff_shift = int'(data);
      end
      7'h05: begin
        if (data > 4095) return 0;
        shadow.occlusion_threshold = int'(data);
      end
      7'h06: begin
        if (data > 255) return 0;
        shadow.confidence_cost = int'(data);
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  class mvpp_model;

    int            candidates;
    row_settings_t reset_settings;

    // settings
    row_settings_t shadow;
    int            frame_row_length;

    // ingress
    bit            row_open;
    int            row_dir;
    int            row_y;
    int            row_x;
    row_settings_t row_bank;
    int            row_iso;
    bit            row_last;
    longint        idle_until;
    bit            field_open [2];
    int            field_rows [2];
    int            field_height [2];
    longint        last_slot_cycle;

    // flush sequencer
    int            flush_left;
    int            flush_index;
    int            flush_dir;
    int            flush_y;
    row_settings_t flush_bank;
    int            flush_iso;

    // field stores
    motion_t       input_rows [2][4][ROW_LENGTH_MAX];
    motion_t       median_rows [2][4][ROW_LENGTH_MAX];

    // coarse rows
    int            coarse_x [8][ROW_LENGTH_MAX / 4];
    int            coarse_y [8][ROW_LENGTH_MAX / 4];
    int            macro_row [6];
    int            macro_valid [6];
    int            macro_fill_ok [6];

    // outcome
    region_job_t   jobs [$];
    expected_t     expected [$];
    int            clamp_enable;
    longint        error_cycle;
    string         error_cause;
    int            class_mode_floor;
    int            errors_seen;

    function new(int median_candidates, row_settings_t settings_at_reset);
      candidates = median_candidates;
      reset_settings = settings_at_reset;
      errors_seen = 0;
      reset();
    endfunction

    function void reset();
      shadow = reset_settings;
      frame_row_length = reset_settings.row_length;
      row_open = 0;
      idle_until = -1;
      flush_left = 0;
      for (int d = 0; d < 2; d++) begin
        field_open[d] = 0;
        field_rows[d] = 0;
        field_height[d] = 0;
      end
      last_slot_cycle = -1000;
      for (int m = 0; m < 6; m++) begin
        macro_row[m] = -1;
        macro_valid[m] = NO;
        macro_fill_ok[m] = NO;
      end
      jobs.delete();
      expected.delete();
      clamp_enable = YES;
      error_cycle = -1;
      error_cause = "";
      class_mode_floor = CLASS_EXACT;
    endfunction

    function void protocol_error(longint cycle, string cause);
      errors_seen++;
      if (error_cycle < 0) begin
        error_cycle = cycle;
        error_cause = cause;
      end
    endfunction

    function bit empty(longint cycle);
      return !row_open && flush_left == 0 && cycle - last_slot_cycle >= LATENCY + 1;
    endfunction

    // one vclk cycle outside reset: the beat sampled at the end of the cycle and the
    // vclk view of the power-manager requests
    function void step(longint cycle, bit valid, logic [39:0] beat, int iso_request, int region_reset);
      if (flush_left > 0)
        flush_slot(cycle, iso_request);
      // configuration beats make no slot, so they are legal in required idle cycles
      if (valid) begin
        if (beat[39])
          configuration(cycle, beat);
        else if (cycle <= idle_until)
          protocol_error(cycle, "P1 vector beat in a required idle cycle");
        else
          vector_beat(cycle, beat, iso_request);
      end
      region_cycle(cycle, region_reset);
      if (empty(cycle))
        clamp_enable = iso_request;
    endfunction

    function void configuration(longint cycle, logic [39:0] beat);
      if (row_open) begin
        protocol_error(cycle, "P2 configuration beat inside a row");
        return;
      end
      if (!write_setting(shadow, beat[38:32], beat[31:0]))
        protocol_error(cycle, "P5 undefined address or illegal data");
    endfunction

    function void vector_beat(longint cycle, logic [39:0] beat, int iso_request);
      bit start;
      start = beat[35];
      if (row_open && start) begin
        protocol_error(cycle, "P4 row start inside a row");
        return;
      end
      if (!row_open && !start) begin
        protocol_error(cycle, "P3 vector beat outside a row");
        return;
      end
      if (start)
        open_row(cycle, beat, iso_request);
      emit(cycle, row_dir, row_x, row_y, 0, row_bank, row_iso, beat_motion(beat));
      row_x++;
      if (row_x == row_bank.row_length) begin
        row_open = 0;
        field_rows[row_dir]++;
        flush_dir = row_dir;
        flush_y = row_y;
        flush_bank = row_bank;
        flush_iso = row_iso;
        flush_index = 0;
        if (row_last) begin
          field_open[row_dir] = 0;
          field_height[row_dir] = row_y + 1;
          flush_left = 2 * row_bank.row_length + 6;
        end else begin
          flush_left = 2;
        end
        idle_until = cycle + flush_left;
      end
    endfunction

    function void open_row(longint cycle, logic [39:0] beat, int iso_request);
      int  dir;
      bit  first;
      bit  last;
      int  index;
      dir = int'(beat[38]);
      first = beat[37];
      last = beat[36];
      index = int'(beat[34:30]);
      if (first && field_open[dir])
        protocol_error(cycle, "P7 first row inside an open field");
      else if (first && dir == 0 && field_open[1])
        protocol_error(cycle, "P7 backward first row inside a forward field");
      if (!first && !field_open[dir])
        protocol_error(cycle, "P8 row without an open field");
      if (first || !field_open[dir]) begin
        field_open[dir] = 1;
        field_rows[dir] = 0;
        if (dir == 0)
          frame_row_length = shadow.row_length;
      end
      row_dir = dir;
      row_y = field_rows[dir];
      if (index != row_y % 32)
        protocol_error(cycle, "P6 row index differs from the row count");
      if (row_y >= FIELD_HEIGHT_MAX)
        protocol_error(cycle, "P10 field row beyond 1,080");
      row_last = 0;
      if (last) begin
        if ((row_y + 1) % 4 != 0 || row_y + 1 < 16)
          protocol_error(cycle, "P9 last row at an illegal field height");
        else
          row_last = 1;
      end
      row_bank = shadow;
      row_bank.row_length = frame_row_length;
      row_iso = iso_request;
      row_x = 0;
      row_open = 1;
    endfunction

    // flush slots: two per row, then two flush rows of W + 2 slots at a field end
    function void flush_slot(longint cycle, int iso_request);
      int      width;
      int      x;
      int      y;
      int      flush_row;
      motion_t none;
      width = flush_bank.row_length;
      none = '{0, 0, 0};
      if (flush_index == 2 || flush_index == width + 4)
        flush_iso = iso_request;
      if (flush_index < 2) begin
        x = width + flush_index;
        y = flush_y;
        flush_row = 0;
      end else if (flush_index < width + 4) begin
        x = flush_index - 2;
        y = flush_y + 1;
        flush_row = 1;
      end else begin
        x = flush_index - width - 4;
        y = flush_y + 2;
        flush_row = 2;
      end
      emit(cycle, flush_dir, x, y, flush_row, flush_bank, flush_iso, none);
      flush_index++;
      flush_left--;
    endfunction

    function void emit(longint cycle, int dir, int x, int y, int flush_row, row_settings_t bank, int iso, motion_t value);
      int          width;
      int          bottom;
      motion_t     window [9];
      motion_t     median;
      region_job_t job;
      width = bank.row_length;
      last_slot_cycle = cycle;
      if (flush_row == 0 && x < width)
        input_rows[dir][y % 4][x] = value;

      // median of centre (x - 1, y - 1)
      if (x >= 1 && x <= width && y >= 1 && flush_row != 2) begin
        bottom = flush_row == 1 ? y - 1 : y;
        for (int k = 0; k < 9; k++)
          window[k] = input_rows[dir][clamp(y - 1 + DY[k], 0, bottom) % 4][clamp(x - 1 + DX[k], 0, width - 1)];
        median = vector_median(window, bank, candidates);
        median_rows[dir][(y - 1) % 4][x - 1] = median;
      end

      // smoothing of centre (x - 2, y - 2)
      if (x >= 2 && x <= width + 1 && y >= 2) begin
        bottom = flush_row == 2 ? y - 2 : y - 1;
        for (int k = 0; k < 9; k++)
          window[k] = median_rows[dir][clamp(y - 2 + DY[k], 0, bottom) % 4][clamp(x - 2 + DX[k], 0, width - 1)];
        job.due = cycle + REGION_DELAY;
        job.slot_cycle = cycle;
        job.dir = dir;
        job.x = x - 2;
        job.y = y - 2;
        job.last_row = flush_row == 2;
        job.smoothed = smooth(window, bank);
        job.bank = bank;
        job.iso = iso;
        jobs.push_back(job);
      end
    endfunction

    function void region_cycle(longint cycle, int region_reset);
      for (int m = 0; m < 6; m++) begin
        macro_valid[m] = and3(macro_valid[m], not3(region_reset));
        macro_fill_ok[m] = and3(macro_fill_ok[m], not3(region_reset));
      end
      while (jobs.size() > 0 && jobs[0].due <= cycle)
        region_slot(jobs.pop_front(), region_reset);
    endfunction

    function void region_slot(region_job_t job, int region_reset);
      int        coarse_row;
      int        macro;
      int        target_x;
      int        target_y;
      int        in_reach;
      int        checked;
      int        class_value;
      int        mode;
      expected_t outcome;
      class_value = 0;
      mode = CLASS_EXACT;
      if (job.x == 0)
        clamp_enable = job.iso;

      if (job.dir == 0) begin
        coarse_row = job.y / 4;
        macro = coarse_row % 6;
        if (job.x == 0 && job.y % 4 == 0) begin
          if (job.y == 0)
            for (int m = 0; m < 6; m++)
              macro_valid[m] = NO;
          macro_row[macro] = coarse_row;
          macro_valid[macro] = NO;
          macro_fill_ok[macro] = not3(region_reset);
          for (int c = 0; c < ROW_LENGTH_MAX / 4; c++) begin
            coarse_x[coarse_row % 8][c] = 0;
            coarse_y[coarse_row % 8][c] = 0;
          end
        end
        coarse_x[coarse_row % 8][job.x / 4] += job.smoothed.x;
        coarse_y[coarse_row % 8][job.x / 4] += job.smoothed.y;
        if (job.x == job.bank.row_length - 1 && job.y % 4 == 3 && macro_row[macro] == coarse_row)
          macro_valid[macro] = and3(macro_fill_ok[macro], not3(region_reset));
      end else begin
        target_x = target_coarse(job.x, job.smoothed.x);
        target_y = target_coarse(job.y, job.smoothed.y);
        in_reach = target_x >= 0 && target_x < job.bank.row_length / 4 && target_y >= 0
                   && magnitude(target_y - (job.y >> 2)) <= 2;
        checked = NO;
        if (in_reach && macro_row[target_y % 6] == target_y)
          checked = macro_valid[target_y % 6];
        checked = and3(checked, and3(not3(job.iso), not3(region_reset)));
        if (checked != NO)
          class_value = checked_class(job.smoothed, coarse_x[target_y % 8][target_x],
                                      coarse_y[target_y % 8][target_x], job.bank);
        if (checked == EITHER)
          mode = CLASS_OR_ZERO;
        if (class_mode_floor > mode)
          mode = class_mode_floor;
      end

      outcome.slot_cycle = job.slot_cycle;
      outcome.class_mode = mode;
      outcome.data[29:0] = motion_word(job.smoothed);
      outcome.data[31:30] = class_value[1:0];
      outcome.data[36:32] = job.y[4:0];
      outcome.data[37] = job.x == 0;
      outcome.data[38] = job.last_row;
      outcome.data[39] = job.y == 0;
      outcome.data[40] = job.dir[0];
      expected.push_back(outcome);
    endfunction

  endclass

endpackage
