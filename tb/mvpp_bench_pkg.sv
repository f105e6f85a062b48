package mvpp_bench_pkg;

  import mvpp_model_pkg::*;

  // the bench cannot read the parameter, so it assumes the RTL default
  localparam int MEDIAN_CANDIDATES = 5;
  localparam int ERROR_DELAY_MAX = 2;
  localparam int HISTORY = 512;
  localparam int KIND_ISO = 0;
  localparam int KIND_DOMAIN_RESET = 1;
  localparam int KIND_PM_RESET = 2;
  localparam int PM_ACK_TIMEOUT = 6000;

  class mvpp_bench;

    virtual mvpp_bench_ports ports;

    // run options
    string       test;
    int unsigned seed;
    real         vclk_period;
    real         pm_period;
    int          failures;
    bit          trace;
    bit          finished;

    // stimulus random source, independent of the simulator's generator
    int unsigned random_state;

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [39:0] garbage();
      return {next_random(), next_random()};
    endfunction

    function logic [39:0] vector_beat(int dir, bit first, bit last, bit start, int index, logic [29:0] vector);
      return {1'b0, dir[0], first, last, start, index[4:0], vector};
    endfunction

    longint cycle;

    // reporting
    function void fail(string message);
      failures++;
      if (failures <= 20 || finished)
        $display("MISMATCH cycle %0d: %s", cycle + 1, message);
    endfunction

    // a failed run-level check, always printed
    function void fault(string message);
      failures++;
      $display("FAILED CHECK cycle %0d: %s", cycle + 1, message);
    endfunction

    mvpp_model     model;
    row_settings_t settings_at_reset;

    // vclk monitor: the bench's own copy of the reset synchronizer decides in which
    // cycles the block can take a beat, and the model steps on every such cycle
    bit     reset_sync1;
    bit     reset_sync2;
    bit     vclk_in_reset;
    realtime cycle_time [HISTORY];
    int      clamp_history [HISTORY];
    int      running_history [HISTORY];

    typedef struct {
      realtime when;
      int      value;
    } view_event_t;

    // vclk view of the pm_clk request registers (1 = requested)
    view_event_t view_events [2][$];
    int          pm_iso_register;
    int          pm_reset_register;

    function void push_view(int kind, int value);
      view_event_t entry;
      entry.when = $realtime;
      entry.value = value;
      view_events[kind].push_back(entry);
    endfunction

    // A request changed within the window around t may or may not be seen, so it reads EITHER.
    function int view(int kind, realtime t, real lead, real lag);
      int base;
      int current;
      bit changed;
      base = YES;
      foreach (view_events[kind][i])
        if (view_events[kind][i].when <= t - lead)
          base = view_events[kind][i].value;
      current = base;
      changed = 0;
      foreach (view_events[kind][i])
        if (view_events[kind][i].when > t - lead && view_events[kind][i].when <= t + lag) begin
          if (view_events[kind][i].value != current)
            changed = 1;
          current = view_events[kind][i].value;
        end
      return changed ? EITHER : base;
    endfunction

    function void vclk_rising();
      bit reset_now;
      int iso_request;
      int region_reset;
      cycle++;
      // periods in the simulator's own time unit
      if (cycle > 2)
        vclk_period = $realtime - cycle_time[(cycle - 1) % HISTORY];
      reset_now = !reset_sync2;
      reset_sync2 = reset_sync1;
      reset_sync1 = ports.rst_n;
      cycle_time[cycle % HISTORY] = $realtime;
      if (reset_now) begin
        if (!vclk_in_reset) begin
          push_view(KIND_ISO, YES);
          push_view(KIND_DOMAIN_RESET, YES);
        end
        vclk_in_reset = 1;
        model.reset();
        running_history[cycle % HISTORY] = NO;
      end else begin
        if (vclk_in_reset) begin
          push_view(KIND_ISO, pm_iso_register);
          push_view(KIND_DOMAIN_RESET, pm_reset_register);
          vclk_in_reset = 0;
        end
        iso_request = view(KIND_ISO, $realtime, 4 * vclk_period, 0);
        region_reset = view(KIND_DOMAIN_RESET, cycle_time[(cycle - 3) % HISTORY], 9 * vclk_period, 3 * vclk_period);
        if (trace && ports.in_valid)
          $display("cycle %0d beat %h", cycle, ports.in_data);
        model.step(cycle, ports.in_valid, ports.in_data, iso_request, region_reset);
        running_history[cycle % HISTORY] = not3(view(KIND_DOMAIN_RESET, $realtime, 4 * vclk_period, 0.5 * vclk_period));
      end
      clamp_history[cycle % HISTORY] = model.clamp_enable;
    endfunction

    // pm_clk monitor: reset synchronizer and request registers
    longint  pm_edges;
    bit      pm_sync1;
    bit      pm_sync2;
    realtime pm_edge_time [64];

    function void pm_rising();
      bit reset_now;
      int next_iso;
      int next_reset;
      pm_edges++;
      if (pm_edges > 2)
        pm_period = $realtime - pm_edge_time[(pm_edges - 1) % 64];
      reset_now = !pm_sync2;
      pm_sync2 = pm_sync1;
      pm_sync1 = ports.pm_rst_n;
      pm_edge_time[pm_edges % 64] = $realtime;
      next_iso = reset_now ? YES : int'(ports.pm_iso);
      next_reset = reset_now ? YES : int'(!ports.pm_sw_rst_n);
      if (next_iso != pm_iso_register) begin
        pm_iso_register = next_iso;
        if (!vclk_in_reset)
          push_view(KIND_ISO, next_iso);
      end
      if (next_reset != pm_reset_register) begin
        pm_reset_register = next_reset;
        if (!vclk_in_reset)
          push_view(KIND_DOMAIN_RESET, next_reset);
      end
    endfunction

    // power-manager driver: requests are applied at the next pm_clk falling edge
    int      iso_target;
    int      domain_reset_n_target;
    int      pm_reset_n_target;
    realtime pm_applied_time;

    function void pm_drive();
      if (ports.pm_iso !== iso_target[0] || ports.pm_sw_rst_n !== domain_reset_n_target[0] || ports.pm_rst_n !== pm_reset_n_target[0])
        pm_applied_time = $realtime;
      ports.pm_iso = iso_target[0];
      ports.pm_sw_rst_n = domain_reset_n_target[0];
      ports.pm_rst_n = pm_reset_n_target[0];
    endfunction

    // acknowledges: each is its vclk source sampled one pm_clk edge earlier
    bit ack_check;

    function int history_at(bit clamp_lane, realtime t);
      int value;
      int found;
      value = EITHER;
      found = 0;
      for (int back = 0; back < HISTORY - 8; back++) begin
        longint index;
        int     sample;
        index = cycle - back;
        if (index < 1)
          break;
        if (cycle_time[index % HISTORY] < t - 8 * vclk_period)
          break;
        if (cycle_time[index % HISTORY] <= t + 8 * vclk_period) begin
          sample = clamp_lane ? clamp_history[index % HISTORY] : running_history[index % HISTORY];
          if (!found) begin
            value = sample;
            found = 1;
          end else if (sample != value) begin
            value = EITHER;
          end
        end
      end
      return value;
    endfunction

    // The acknowledges have no pm_clk reset, so in and after pm_rst_n they follow the
    // clamp enable and the region's run state as at every other time.
    function void check_acknowledges();
      int expected_iso;
      int expected_running;
      if (ack_check && pm_edges > 3) begin
        expected_iso = history_at(1, pm_edge_time[(pm_edges - 1) % 64]);
        expected_running = history_at(0, pm_edge_time[(pm_edges - 1) % 64]);
        if (expected_iso != EITHER && int'(ports.pm_iso_ack) != expected_iso)
          fail($sformatf("pm_iso_ack %0d, expected %0d", ports.pm_iso_ack, expected_iso));
        if (expected_running != EITHER && int'(ports.pm_sw_rst_ack) != expected_running)
          fail($sformatf("pm_sw_rst_ack %0d, expected %0d", ports.pm_sw_rst_ack, expected_running));
      end
    endfunction

    // output checker
    bit     output_check;
    int     latency_max;
    int     latency_min;
    int     outputs_checked;
    int     relaxed_checks;
    int     class_count [4];
    longint forward_row_start;
    longint row_period_max;
    int     error_delay_max;
    longint error_seen_cycle;
    bit     error_reported;

    function string describe(logic [40:0] word);
      return $sformatf("dir %0d row %0d first %0d last %0d top %0d class %0d cost %0d y %0d x %0d",
                       word[40], word[36:32], word[37], word[38], word[39], word[31:30], word[29:22],
                       $signed(word[21:11]), $signed(word[10:0]));
    endfunction

    function void check_outputs();
      longint    now;
      expected_t entry;
      int        latency;
      bit        match;
      now = cycle + 1;
      if (output_check) begin
        if (ports.out_valid === 1'b1) begin
          if (model.expected.size() == 0) begin
            fail($sformatf("unexpected output %s", describe(ports.out_data)));
          end else begin
            entry = model.expected.pop_front();
            if (trace)
              $display("output %0d %h %h", entry.slot_cycle, entry.data, ports.out_data);
            latency = int'(now - entry.slot_cycle);
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
            if (latency != LATENCY)
              fail($sformatf("latency %0d for %s", latency, describe(entry.data)));
            case (entry.class_mode)
              CLASS_EXACT:
                match = ports.out_data === entry.data;
              CLASS_OR_ZERO:
                match = ports.out_data[40:32] === entry.data[40:32] && ports.out_data[29:0] === entry.data[29:0]
                        && (ports.out_data[31:30] === entry.data[31:30] || ports.out_data[31:30] === 2'd0);
              default:
                match = ports.out_data[40:32] === entry.data[40:32] && ports.out_data[29:0] === entry.data[29:0];
            endcase
            if (!match)
              fail($sformatf("output of slot cycle %0d\n  expected %s\n  actual   %s",
                             entry.slot_cycle, describe(entry.data), describe(ports.out_data)));
            if (entry.class_mode != CLASS_EXACT)
              relaxed_checks++;
            outputs_checked++;
            if (entry.data[40])
              class_count[ports.out_data[31:30]]++;
          end
          if (ports.out_data[40] && ports.out_data[37]) begin
            if (!ports.out_data[39] && forward_row_start > 0 && now - forward_row_start > row_period_max)
              row_period_max = now - forward_row_start;
            forward_row_start = now;
          end
        end
        while (model.expected.size() > 0 && model.expected[0].slot_cycle + LATENCY < now) begin
          entry = model.expected.pop_front();
          fail($sformatf("missing output of slot cycle %0d: %s", entry.slot_cycle, describe(entry.data)));
        end
        if (model.error_cycle < 0) begin
          if (ports.out_error !== 1'b0) begin
            if (!error_reported)
              fail("out_error set without a protocol error");
            error_reported = 1;
          end else begin
            error_reported = 0;
          end
          error_seen_cycle = -1;
        end else begin
          if (ports.out_error === 1'b1 && error_seen_cycle < 0) begin
            error_seen_cycle = now;
            if (now - model.error_cycle > error_delay_max)
              error_delay_max = int'(now - model.error_cycle);
          end
          if (now >= model.error_cycle + ERROR_DELAY_MAX && ports.out_error !== 1'b1) begin
            if (!error_reported)
              fail($sformatf("out_error not set after %s in cycle %0d", model.error_cause, model.error_cycle));
            error_reported = 1;
          end else begin
            error_reported = 0;
          end
        end
      end
    endfunction

    // watchdog
    task watchdog();
      longint limit_cycles;
      if (!$value$plusargs("watchdog_cycles=%d", limit_cycles))
        limit_cycles = 400000;
      while (cycle <= limit_cycles)
        @(posedge ports.vclk);
      if (!finished) begin
        $display("watchdog: run %s still going after %0d cycles", test, limit_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    // stimulus
    longint last_driven;
    longint ready_cycle;
    int     base_x [2];
    int     base_y [2];
    int     noise_x;
    int     noise_y;
    int     outlier_percent;
    int     cost_low;
    int     cost_high;

    // injections for protocol cases
    int          inject_dir;
    int          inject_y;
    int          inject_x;
    logic [39:0] inject_beat;
    int          idle_inject_dir;
    int          idle_inject_y;
    int          idle_inject_offset;
    logic [39:0] idle_inject_beat;
    int          index_dir;
    int          index_y;
    int          index_value;
    int          drop_first_dir;
    int          extra_last_dir;
    int          extra_last_y;

    task tick(bit valid, logic [39:0] beat);
      @(negedge ports.vclk);
      ports.in_valid = valid;
      ports.in_data = valid ? beat : garbage();
      last_driven = cycle + 1;
    endtask

    task idle(int cycles);
      repeat (cycles) tick(0, '0);
    endtask

    // the next cycle that a tick drives
    function longint next_cycle();
      return last_driven + 1 > cycle + 1 ? last_driven + 1 : cycle + 1;
    endfunction

    task wait_ready();
      while (next_cycle() < ready_cycle)
        tick(0, '0);
    endtask

    function int limit_component(int value);
      return clamp(value, -1024, 1023);
    endfunction

    // A checkerboard of backward motion by coarse cell, each cell with its own
    // magnitude. Forward vectors point four coarse columns and two coarse rows away,
    // to a cell of the same signs as their own, so their error spans the occlusion
    // threshold.
    bit stripes;

    function logic [29:0] make_vector(int dir, int x = 0, int y = 0);
      motion_t value;
      int      sign_x;
      int      sign_y;
      sign_x = (x / 4) % 2 == 0 ? 1 : -1;
      sign_y = (y / 4) % 2 == 0 ? 1 : -1;
      if (stripes && dir == 0) begin
        value.x = sign_x * (192 + (x / 4 * 37 + y / 4 * 91) % 128) + random_range(-8, 8);
        value.y = sign_y * (48 + (x / 4 * 13 + y / 4 * 29) % 32) + random_range(-8, 8);
      end else if (stripes) begin
        value.x = -sign_x * 256 + random_range(-40, 40);
        value.y = -sign_y * 128 + random_range(-40, 40);
      end else begin
        value.x = limit_component(base_x[dir] + random_range(-noise_x, noise_x));
        value.y = limit_component(base_y[dir] + random_range(-noise_y, noise_y));
      end
      if (chance(outlier_percent)) begin
        value.x = random_range(-1024, 1023);
        value.y = random_range(-1024, 1023);
      end
      value.cost = random_range(cost_low, cost_high);
      return motion_word(value);
    endfunction

    // configuration beats make no slot, so they may also fill required idle cycles
    task send_config(logic [6:0] address, logic [31:0] data);
      tick(1, {1'b1, address, data});
    endtask

    task send_settings(row_settings_t settings, bit with_row_length);
      if (with_row_length)
        send_config(7'h00, settings.row_length);
      send_config(7'h01, settings.median_cost_shift);
      send_config(7'h02, settings.median_threshold);
      send_config(7'h03, settings.smooth_cost_shift);
      send_config(7'h04, settings.smooth_diff_shift);
      send_config(7'h05, settings.occlusion_threshold);
      send_config(7'h06, settings.confidence_cost);
    endtask

    function row_settings_t random_settings(int width);
      row_settings_t settings;
      settings.row_length = width;
      settings.median_cost_shift = random_range(0, 7);
      settings.median_threshold = chance(20) ? random_range(0, 4095) : random_range(0, 400);
      settings.smooth_cost_shift = random_range(0, 7);
      settings.smooth_diff_shift = random_range(0, 11);
      settings.occlusion_threshold = chance(20) ? random_range(0, 4095) : random_range(0, 300);
      settings.confidence_cost = random_range(0, 255);
      return settings;
    endfunction

    // power-manager sequencer: each step waits for the acknowledge of the one before
    typedef struct {
      int kind;
      int value;
    } pm_step_t;

    pm_step_t pm_steps [$];
    pm_step_t pm_current;
    bit       pm_active;
    realtime  pm_issue_time;
    longint   pm_issue_cycle;

    function bit pm_step_done();
      if (!pm_active)
        return 1;
      case (pm_current.kind)
        KIND_ISO:          return ports.pm_iso_ack === pm_current.value[0];
        KIND_DOMAIN_RESET: return ports.pm_sw_rst_ack === pm_current.value[0];
        default:           return $realtime > pm_issue_time + 6 * pm_period;
      endcase
    endfunction

    function void pm_issue();
      if (pm_active && !pm_step_done() && cycle - pm_issue_cycle > PM_ACK_TIMEOUT) begin
        fault($sformatf("power-manager step %0d/%0d not acknowledged", pm_current.kind, pm_current.value));
        pm_active = 0;
      end
      if (pm_steps.size() == 0 || !pm_step_done())
        return;
      pm_current = pm_steps.pop_front();
      pm_active = 1;
      pm_issue_time = $realtime;
      pm_issue_cycle = cycle;
      // entering game mode, the power manager trusts pm_iso_ack before it cuts the supply
      if (pm_current.kind == KIND_DOMAIN_RESET && pm_current.value == 0 && iso_target == 1
          && model.clamp_enable != YES)
        fault("domain reset requested on an isolation acknowledge while the clamps are open");
      case (pm_current.kind)
        KIND_ISO:          iso_target = pm_current.value;
        KIND_DOMAIN_RESET: domain_reset_n_target = pm_current.value;
        default:           pm_reset_n_target = pm_current.value;
      endcase
    endfunction

    function void pm_queue(int kind, int value);
      pm_step_t step;
      step.kind = kind;
      step.value = value;
      pm_steps.push_back(step);
    endfunction

    // idle until every queued power-manager step is acknowledged
    task pm_settle();
      while (pm_steps.size() > 0 || !pm_step_done()) begin
        pm_issue();
        tick(0, '0);
        if (cycle - pm_issue_cycle > PM_ACK_TIMEOUT) begin
          fault($sformatf("power-manager step %0d/%0d not acknowledged", pm_current.kind, pm_current.value));
          pm_steps.delete();
          pm_active = 0;
          break;
        end
      end
    endtask

    // rows
    bit pm_at_row_start;
    bit flush_settings;

    task send_row(int dir, int y, bit first, bit last, int width, int idle_percent);
      logic [39:0] beat;
      wait_ready();
      if (drop_first_dir == dir && first)
        first = 0;
      if (extra_last_dir == dir && extra_last_y == y)
        last = 1;
      for (int x = 0; x < width; x++) begin
        if (x > 0)
          while (chance(idle_percent))
            tick(0, '0);
        if (inject_dir == dir && inject_y == y && inject_x == x)
          tick(1, inject_beat);
        beat = garbage();
        beat[39] = 0;
        beat[35] = x == 0;
        beat[29:0] = make_vector(dir, x, y);
        if (x == 0) begin
          beat[34:30] = index_dir == dir && index_y == y ? index_value[4:0] : y[4:0];
          beat[36] = last;
          beat[37] = first;
          beat[38] = dir[0];
          if (pm_at_row_start)
            pm_issue();
        end
        tick(1, beat);
      end
      ready_cycle = last_driven + 3 + (last ? 2 * width + 4 : 0);
      if (last && flush_settings) begin
        idle(random_range(2, width));
        send_settings(random_settings(frame_width), 0);
      end
      if (idle_inject_dir == dir && idle_inject_y == y) begin
        idle(idle_inject_offset - 1);
        tick(1, idle_inject_beat);
      end
    endtask

    // A frame: backward rows 0 to 11, then forward row r with backward row r + 12 in
    // either order, then the forward rows left.
    int frame_index;
    int next_width;
    int order_mode;
    int idle_percent;
    int gap_max;
    int settings_percent;
    int frame_width;

    task row_gap();
      row_settings_t settings;
      if (gap_max > 0 && chance(30))
        idle(random_range(1, gap_max));
      if (chance(settings_percent)) begin
        settings = random_settings(frame_width);
        if (test == "settings" && chance(50)) begin
          // two settings in the two flush cycles, so the next row follows at the minimum gap
          case (random_range(0, 2))
            0: begin
              send_config(7'h01, settings.median_cost_shift);
              send_config(7'h02, settings.median_threshold);
            end
            1: begin
              send_config(7'h03, settings.smooth_cost_shift);
              send_config(7'h04, settings.smooth_diff_shift);
            end
            default: begin
              send_config(7'h05, settings.occlusion_threshold);
              send_config(7'h06, settings.confidence_cost);
            end
          endcase
        end else begin
          send_settings(settings, 0);
        end
      end
    endtask

    int frame_index_row_dir;
    int frame_index_row_y;

    task frame_row(int dir, int y, int height);
      frame_index_row_dir = dir;
      frame_index_row_y = y;
      row_hook(dir, y, height);
      send_row(dir, y, y == 0, y == height - 1, frame_width, idle_percent);
      row_gap();
    endtask

    task send_frame(int height);
      bit backward_first;
      for (int y = 0; y < 12; y++)
        frame_row(0, y, height);
      for (int r = 0; r < height; r++) begin
        if (r + 12 < height) begin
          backward_first = order_mode == 2 ? chance(50) : order_mode == 1;
          if (backward_first) begin
            frame_row(0, r + 12, height);
            frame_row(1, r, height);
          end else begin
            frame_row(1, r, height);
            frame_row(0, r + 12, height);
          end
        end else begin
          frame_row(1, r, height);
        end
      end
      frame_index++;
    endtask

    // resets
    task vclk_reset(int cycles_low);
      @(negedge ports.vclk);
      ports.rst_n = 0;
      ports.in_valid = 0;
      last_driven = cycle + 1;
      idle(2);
      repeat (cycles_low) tick(1, chance(50) ? {1'b1, 7'h7f, 32'hffffffff} : vector_beat(0, 0, 0, 0, 3, make_vector(0)));
      @(negedge ports.vclk);
      ports.rst_n = 1;
      ports.in_valid = 1;
      ports.in_data = vector_beat(1, 0, 0, 0, 7, make_vector(1));
      last_driven = cycle + 1;
      tick(1, {1'b1, 7'h7e, 32'h0});
      ready_cycle = 0;
    endtask

    task power_up(int iso, int domain_reset_n);
      ports.rst_n = 0;
      iso_target = iso;
      domain_reset_n_target = domain_reset_n;
      pm_reset_n_target = 0;
      idle(60);
      output_check = 1;
      pm_reset_n_target = 1;
      idle(80);
      @(negedge ports.vclk);
      ports.rst_n = 1;
      ports.in_valid = 0;
      idle(2);
      ack_check = 1;
      pm_active = 0;
      pm_settle();
      idle(4 * 24);
      if (ports.pm_iso_ack !== iso[0] || ports.pm_sw_rst_ack !== domain_reset_n[0])
        fault("acknowledges do not follow the requests after reset");
    endtask

    task set_profile_noise(int global_x, int global_y);
      base_x[1] = global_x;
      base_y[1] = global_y;
      base_x[0] = -global_x;
      base_y[0] = -global_y;
    endtask

    task default_profile();
      set_profile_noise(random_range(-300, 300), random_range(-20, 20));
      noise_x = 48;
      noise_y = 24;
      outlier_percent = 6;
      cost_low = 0;
      cost_high = 255;
    endtask

    task new_frame_settings(int width);
      row_settings_t settings;
      frame_width = width;
      settings = random_settings(width);
      send_settings(settings, 1);
    endtask

    task row_hook(int dir, int y, int height);
      case (test)
        "game_mode":    game_mode_hook(dir, y);
        "region_reset": region_reset_hook(dir, y);
        "resets",
        "resets_isolated",
        "resets_off":   resets_hook(dir, y);
        "settings":     if (dir == 0 && y == 6) send_config(7'h00, next_width);
        default: ;
      endcase
    endtask

    // workload
    // forward row first in each period, so that the distance between forward row
    // starts is the block-row period
    task run_workload();
      order_mode = 0;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 0;
      noise_x = 160;
      noise_y = 32;
      outlier_percent = 8;
      cost_low = 0;
      cost_high = 255;
      set_profile_noise(-420, 12);
      new_frame_settings(1920);
      send_frame(16);
    endtask

    // short rows, region on or isolated throughout
    task run_short();
      int widths [5] = '{16, 24, 32, 40, 64};
      int heights [3] = '{16, 20, 24};
      order_mode = 2;
      idle_percent = 10;
      gap_max = 5;
      settings_percent = 15;
      for (int f = 0; f < 5; f++) begin
        default_profile();
        new_frame_settings(widths[f]);
        send_frame(heights[random_range(0, 2)]);
      end

      // A target one coarse cell off reads the opposite sign, so it turns a consistent
      // vector into an occluded one. The median keeps every centre and the smoothing
      // keeps the edges between cells.
      stripes = 1;
      settings_percent = 0;
      outlier_percent = 0;
      cost_low = 0;
      cost_high = 40;
      frame_width = 64;
      send_settings('{64, 4, 4095, 4, 3, 100, 20}, 1);
      send_frame(48);
      stripes = 0;
    endtask

    // game mode, mid-stream at the minimum gap and on an idle stream
    task queue_enter();
      pm_queue(KIND_ISO, 1);
      pm_queue(KIND_DOMAIN_RESET, 0);
    endtask

    task queue_leave();
      pm_queue(KIND_DOMAIN_RESET, 1);
      pm_queue(KIND_ISO, 0);
    endtask

    task game_mode_hook(int dir, int y);
      if (frame_index == 0 && dir == 1 && y == 3) begin
        queue_enter();
        queue_leave();
        queue_enter();
        queue_leave();
      end
      if (frame_index == 1 && dir == 1 && y == 4)
        queue_leave();
      if (frame_index == 2 && dir == 1 && y == 4)
        isolation_behind_row_start(1);
      if (frame_index == 2 && dir == 1 && y == 8)
        isolation_behind_row_start(0);
    endtask

    // An isolation request that reaches vclk a few cycles after the first beat of a row,
    // which follows an empty pipeline, must wait for the end of that row. Its slots are
    // then in the median while the consistency stages are still empty.
    task isolation_behind_row_start(int value);
      wait_ready();
      idle(2 * LATENCY);
      pm_queue(KIND_ISO, value);
      pm_issue();
      while (pm_applied_time < pm_issue_time)
        tick(0, '0);
      // the pm_clk register samples the port 10 ns (11.9 cycles) after it changes
      idle(8);
    endtask

    task run_game_mode();
      order_mode = 2;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 0;
      pm_at_row_start = 1;
      default_profile();
      new_frame_settings(64);
      send_frame(40);
      pm_settle();

      // idle stream, with the shortest re-entry after leaving
      wait_ready();
      idle(2 * LATENCY);
      queue_enter();
      pm_settle();
      queue_leave();
      queue_enter();
      pm_settle();
      default_profile();
      new_frame_settings(64);
      send_frame(32);
      pm_settle();
      default_profile();
      new_frame_settings(48);
      send_frame(20);
    endtask

    // settings between rows at the minimum gap and after field-end flushes
    task run_settings();
      int widths [5] = '{16, 24, 16, 32, 16};
      order_mode = 2;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 100;
      flush_settings = 1;
      for (int f = 0; f < 4; f++) begin
        default_profile();
        frame_width = widths[f];
        next_width = widths[f + 1];
        if (f == 0)
          new_frame_settings(widths[f]);
        send_frame(f == 3 ? 20 : 16);
        // rewritten right after the field-end flush, while the flush rows drain
        send_config(7'h00, widths[f + 1]);
      end
    endtask

    // field heights
    task run_heights();
      order_mode = 2;
      idle_percent = 5;
      gap_max = 3;
      settings_percent = 10;
      default_profile();
      new_frame_settings(16);
      send_frame(16);
      default_profile();
      new_frame_settings(24);
      send_frame(20);
      if (model.error_cycle >= 0)
        fault("legal heights raised a protocol error in the model");
      // a last-row flag at height 18 is ignored and the fields go on to 20
      extra_last_dir = 0;
      extra_last_y = 17;
      default_profile();
      new_frame_settings(16);
      send_frame(20);
      if (model.error_cycle < 0)
        fault("backward height 18 raised no protocol error in the model");

      // the same for the forward field alone, after rst_n clears the sticky error
      vclk_reset(4);
      idle(4 * 24);
      extra_last_dir = 1;
      default_profile();
      new_frame_settings(16);
      send_frame(20);
      if (model.error_cycle < 0)
        fault("forward height 18 raised no protocol error in the model");
    endtask

    // region reset released at each of the four row phases of coarse row 3
    int release_row;

    task region_reset_hook(int dir, int y);
      if (dir != 0)
        return;
      if (y == 8) begin
        idle(2 * LATENCY);
        pm_queue(KIND_DOMAIN_RESET, 0);
        pm_settle();
      end
      if (y == release_row) begin
        idle(2 * LATENCY);
        pm_queue(KIND_DOMAIN_RESET, 1);
        if (release_row == 14) begin
          // start the row with the release so that its first output reaches the
          // region a few cycles after the reset ends
          pm_issue();
          while (pm_applied_time < pm_issue_time)
            tick(0, '0);
        end else begin
          pm_settle();
        end
      end
    endtask

    task run_region_reset();
      order_mode = 2;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 0;
      for (int phase = 0; phase < 4; phase++) begin
        release_row = 14 + phase;
        default_profile();
        noise_y = 8;
        new_frame_settings(32);
        send_frame(24);
        pm_settle();
      end
    endtask

    // each reset alone in mid-traffic
    task resets_hook(int dir, int y);
      case (frame_index)
        1: if (dir == 0 && y == 15) begin
             pm_queue(KIND_PM_RESET, 0);
             pm_queue(KIND_PM_RESET, 1);
           end
        // with VDD_SW off the domain reset stays asserted
        2: if (dir == 0 && y == 14 && test != "resets_off") begin
             pm_queue(KIND_DOMAIN_RESET, 0);
             pm_queue(KIND_DOMAIN_RESET, 1);
           end
        default: ;
      endcase
    endtask

    task first_access_after_pm_reset(int iso);
      // pm_clk reset on an idle stream, with the request changed for the third edge
      wait_ready();
      idle(2 * LATENCY);
      @(posedge ports.pm_clk);
      pm_reset_n_target = 0;
      iso_target = 1;
      repeat (4) @(posedge ports.pm_clk);
      pm_reset_n_target = 1;
      repeat (2) @(posedge ports.pm_clk);
      iso_target = iso;
      @(posedge ports.pm_clk);
      @(posedge ports.pm_clk);
      @(negedge ports.pm_clk);
      if (ports.pm_iso_ack !== 1'b1 || ports.pm_sw_rst_ack !== 1'b0)
        fault("acknowledges moved before the first request after the pm_clk reset could arrive");
      @(posedge ports.pm_clk);
      @(negedge ports.pm_clk);
      if (ports.pm_iso_ack !== iso[0] || ports.pm_sw_rst_ack !== domain_reset_n_target[0])
        fault($sformatf("request sampled in the first pm_clk cycle after reset not acknowledged two edges later (iso %0d ack %0d)",
                       iso, ports.pm_iso_ack));
    endtask

    task run_resets(int iso);
      order_mode = 2;
      idle_percent = 5;
      gap_max = 2;
      settings_percent = 10;
      pm_at_row_start = 1;

      // rst_n alone: an error first, then reset inside a backward row
      default_profile();
      new_frame_settings(24);
      send_row(0, 0, 1, 0, 24, 0);
      send_row(0, 1, 0, 0, 24, 0);
      wait_ready();
      tick(1, vector_beat(0, 0, 0, 0, 2, make_vector(0)));
      for (int y = 2; y < 7; y++)
        send_row(0, y, 0, 0, 24, 0);
      wait_ready();
      for (int x = 0; x < 11; x++)
        tick(1, vector_beat(0, 0, 0, x == 0, 7, make_vector(0)));
      vclk_reset(9);

      // the first accepted beat is a configuration beat, and the frame after it runs on
      // the reset values of the other settings
      tick(1, {1'b1, 7'h00, 32'd24});
      frame_width = 24;
      frame_index = 0;
      settings_percent = 0;
      send_frame(20);
      settings_percent = 10;

      // pm_rst_n alone during backward row 15 of the next frame
      default_profile();
      new_frame_settings(32);
      send_frame(24);
      pm_settle();

      // pm_sw_rst_n alone during backward row 14
      default_profile();
      new_frame_settings(24);
      send_frame(24);
      pm_settle();

      first_access_after_pm_reset(iso);
      tick(0, '0);
      default_profile();
      new_frame_settings(16);
      send_frame(16);
    endtask

    // one-cycle rst_n pulses in mid-row and pm_rst_n pulses followed at once by game mode
    task pulse_row(int dir, int y, int height, int stop_x);
      logic [39:0] beat;
      wait_ready();
      for (int x = 0; x <= stop_x; x++) begin
        beat = garbage();
        beat[39] = 0;
        beat[35] = x == 0;
        beat[29:0] = make_vector(dir, x, y);
        if (x == 0) begin
          beat[34:30] = y[4:0];
          beat[36] = y == height - 1;
          beat[37] = y == 0;
          beat[38] = dir[0];
        end
        tick(1, beat);
      end
      // rst_n is low at exactly one rising edge, the one that takes the last beat
      ports.rst_n = 0;
      @(negedge ports.vclk);
      ports.rst_n = 1;
      ports.in_valid = 0;
      last_driven = cycle + 1;
      // the synchronized reset acts at the next edge, and the new frame starts in the
      // first cycle after it, which is the first that is accepted
      idle(1);
      ready_cycle = 0;
    endtask

    // a frame in send_frame's order with the forward row first, cut by a one-cycle
    // rst_n pulse at block stop_x of row stop_y of direction stop_dir
    task frame_until_pulse(int height, int stop_dir, int stop_y, int stop_x);
      for (int y = 0; y < 12; y++) begin
        if (stop_dir == 0 && stop_y == y) begin
          pulse_row(0, y, height, stop_x);
          return;
        end
        frame_row(0, y, height);
      end
      for (int r = 0; r < height; r++) begin
        if (stop_dir == 1 && stop_y == r) begin
          pulse_row(1, r, height, stop_x);
          return;
        end
        frame_row(1, r, height);
        if (r + 12 < height) begin
          if (stop_dir == 0 && stop_y == r + 12) begin
            pulse_row(0, r + 12, height, stop_x);
            return;
          end
          frame_row(0, r + 12, height);
        end
      end
    endtask

    // The power manager holds pm_rst_n low for low_cycles pm_clk cycles, then enters
    // game mode at once: it raises pm_iso at the first edge after the release, lowers
    // pm_sw_rst_n at the edge that reads pm_iso_ack high, and would switch VDD_SW off at
    // the edge that reads pm_sw_rst_ack low. Targets set at a rising edge reach the
    // ports at the next falling edge, and each rising edge reads the acknowledges as
    // they stood at the falling edge before it.
    bit pm_sequence_done;

    task pm_reset_then_enter(int low_cycles);
      bit ack;
      int waited;
      // the sequencer's last step is finished, and this sequence replaces it
      pm_active = 0;
      @(posedge ports.pm_clk);
      pm_reset_n_target = 0;
      repeat (low_cycles) @(posedge ports.pm_clk);
      pm_reset_n_target = 1;
      @(posedge ports.pm_clk);
      iso_target = 1;
      waited = 0;
      do begin
        @(negedge ports.pm_clk);
        ack = ports.pm_iso_ack === 1'b1;
        @(posedge ports.pm_clk);
        waited++;
      end while (!ack && waited < PM_ACK_TIMEOUT / 20);
      if (!ack)
        fault("pm_iso_ack never rose after the pm_clk reset");
      if (model.clamp_enable != YES)
        fault($sformatf("pm_iso_ack read high %0d pm_clk edges after pm_rst_n fell, with the clamps open",
                        waited + low_cycles + 1));
      domain_reset_n_target = 0;
      waited = 0;
      do begin
        @(negedge ports.pm_clk);
        ack = ports.pm_sw_rst_ack === 1'b0;
        @(posedge ports.pm_clk);
        waited++;
      end while (!ack && waited < PM_ACK_TIMEOUT / 20);
      if (!ack)
        fault("pm_sw_rst_ack never fell after pm_sw_rst_n");
      // VDD_SW would go off here
      if (model.clamp_enable != YES)
        fault("VDD_SW would be switched off with the clamps open");
      if (running_history[cycle % HISTORY] == YES)
        fault("VDD_SW would be switched off with the region out of reset");
      pm_sequence_done = 1;
    endtask

    task run_reset_pulses();
      int stops [6][3] = '{'{0, 5, 7}, '{1, 3, 11}, '{0, 14, 2}, '{1, 9, 15}, '{1, 2, 0}, '{0, 15, 13}};
      int widths [4] = '{256, 320, 384, 512};
      order_mode = 0;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 0;

      // one-cycle rst_n pulses in mid-row, W = 16 at full rate, each followed at once
      // by a new frame; the last frame runs to its end
      for (int p = 0; p < 6; p++) begin
        default_profile();
        new_frame_settings(16);
        frame_until_pulse(16, stops[p][0], stops[p][1], stops[p][2]);
      end
      default_profile();
      new_frame_settings(16);
      send_frame(16);

      // pm_rst_n for one to four pm_clk cycles while rows stream with the clamps open,
      // then game mode at once; the supply is switched on again, and the region leaves
      // game mode, before the next frame
      for (int k = 1; k <= 4; k++) begin
        int delay;
        default_profile();
        new_frame_settings(widths[k - 1]);
        delay = random_range(0, widths[k - 1] / 2);
        pm_sequence_done = 0;
        fork
          begin
            automatic int low_cycles = k;
            automatic int wait_cycles = delay;
            // in the first half of forward row 1 + k
            while (!(frame_index_row_dir == 1 && frame_index_row_y == 1 + low_cycles))
              @(posedge ports.vclk);
            repeat (wait_cycles) @(posedge ports.vclk);
            pm_reset_then_enter(low_cycles);
          end
        join_none
        send_frame(16);
        while (!pm_sequence_done)
          tick(0, '0);
        queue_leave();
        pm_settle();
      end
    endtask

    // protocol errors, each after its own rst_n
    task clean_case();
      vclk_reset(4);
      idle(4 * 24);
      default_profile();
      new_frame_settings(16);
      inject_dir = -1;
      idle_inject_dir = -1;
      index_dir = -1;
      drop_first_dir = -1;
      extra_last_dir = -1;
    endtask

    task expect_model_error(string code);
      if (model.error_cycle < 0)
        fault($sformatf("%s case raised no error in the model", code));
      else if (model.error_cause.substr(0, code.len() - 1) != code)
        fault($sformatf("%s case raised %s first", code, model.error_cause));
    endtask

    task run_protocol();
      order_mode = 2;
      idle_percent = 5;
      gap_max = 2;
      settings_percent = 0;

      // clean frame
      clean_case();
      send_frame(16);
      if (model.error_cycle >= 0)
        fault("clean frame raised a protocol error in the model");

      // P1: vector beat in a row's flush cycle, then one in a field-end flush row
      clean_case();
      idle_inject_dir = 0;
      idle_inject_y = 3;
      idle_inject_offset = 1;
      idle_inject_beat = vector_beat(0, 0, 0, 1, 4, make_vector(0));
      send_frame(16);
      expect_model_error("P1");
      clean_case();
      idle_inject_dir = 0;
      idle_inject_y = 15;
      idle_inject_offset = 10;
      idle_inject_beat = vector_beat(1, 0, 0, 1, 12, make_vector(1));
      send_frame(16);
      expect_model_error("P1");

      // P2: configuration beat inside a row
      clean_case();
      inject_dir = 1;
      inject_y = 5;
      inject_x = 7;
      inject_beat = {1'b1, 7'h05, 32'd4000};
      send_frame(16);
      expect_model_error("P2");

      // P3: vector beat with no row open
      clean_case();
      for (int y = 0; y < 5; y++)
        frame_row(0, y, 16);
      wait_ready();
      tick(1, vector_beat(0, 0, 0, 0, 5, make_vector(0)));
      send_frame(16);
      expect_model_error("P3");

      // P4: row start inside a row
      clean_case();
      inject_dir = 0;
      inject_y = 9;
      inject_x = 6;
      inject_beat = vector_beat(0, 0, 0, 1, 10, make_vector(0));
      send_frame(16);
      expect_model_error("P4");

      // P5: undefined address, then illegal data for every register
      clean_case();
      for (int y = 0; y < 12; y++)
        frame_row(0, y, 16);
      send_config(7'h07, 32'd1);
      send_config(7'h00, 32'd1928);
      send_config(7'h00, 32'd20);
      send_config(7'h01, 32'd9);
      send_config(7'h02, 32'd4096 + 17);
      send_config(7'h03, 32'd8 + 2);
      send_config(7'h04, 32'd12);
      send_config(7'h05, 32'd4096 + 3);
      send_config(7'h06, 32'd256 + 9);
      send_config(7'h7f, 32'hffffffff);
      send_frame(16);
      expect_model_error("P5");

      // P6: wrong row index
      clean_case();
      index_dir = 0;
      index_y = 6;
      index_value = 9;
      send_frame(16);
      expect_model_error("P6");

      // P7: first row inside an open field of its direction
      clean_case();
      for (int y = 0; y < 6; y++)
        frame_row(0, y, 16);
      send_frame(16);
      expect_model_error("P7");

      // P7: backward first row inside a forward field, after the backward field has ended
      clean_case();
      for (int y = 0; y < 12; y++)
        frame_row(0, y, 16);
      for (int r = 0; r < 4; r++) begin
        frame_row(1, r, 16);
        frame_row(0, r + 12, 16);
      end
      frame_row(1, 4, 16);
      send_frame(16);
      expect_model_error("P7");

      // P8: forward field started without the first-row flag
      clean_case();
      drop_first_dir = 1;
      send_frame(16);
      expect_model_error("P8");

      // P9: last-row flag at height 8
      clean_case();
      extra_last_dir = 0;
      extra_last_y = 7;
      send_frame(16);
      expect_model_error("P9");

      // P10: backward field of 1,084 rows, then a normal frame
      clean_case();
      idle_percent = 0;
      for (int y = 0; y < 1084; y++)
        send_row(0, y, y == 0, y == 1083, 16, 0);
      expect_model_error("P10");
      send_frame(16);
    endtask

    // worked cases that prove the model's arithmetic rules
    task model_selftest();
      motion_t       window [9];
      motion_t       result;
      row_settings_t settings;

      // rounding of the weighted mean, halves away from zero
      // 5/2 = 2.5 -> 3, -5/2 -> -3, 7/3 = 2.33 -> 2, -8/3 = -2.67 -> -3, 3/6 = 0.5 -> 1
      if (rounded_mean(5, 2) != 3 || rounded_mean(-5, 2) != -3 || rounded_mean(7, 3) != 2
          || rounded_mean(-8, 3) != -3 || rounded_mean(3, 6) != 1 || rounded_mean(-3, 6) != -1)
        fault("model: rounded mean");

      // coarse average rounds toward minus infinity: -1/16 -> -1, -17/16 -> -2, 17/16 -> 1
      if (floor_shift(-1, 4) != -1 || floor_shift(-17, 4) != -2 || floor_shift(17, 4) != 1)
        fault("model: arithmetic shift");

      // targets: block 0 with fx -9 gives TX -1, coarse column -1; fx -8 gives column 0;
      // block 3 with fx 15 gives TX 71, column 1
      if (target_coarse(0, -9) != -1 || target_coarse(0, -8) != 0 || target_coarse(3, 15) != 1)
        fault("model: target");

      // cost weights: 255 >> 4 = 15 -> 1, 16 >> 4 = 1 -> 15, 0 -> 16
      if (cost_weight(255, 4) != 1 || cost_weight(16, 4) != 15 || cost_weight(0, 4) != 16)
        fault("model: cost weight");

      // median: centre (100, 0) among eight (0, 0), all costs 0 and MCS 0. The centre scores
      // 8 * 16 * 100 = 12,800, each neighbour 16 * 100 = 1,600, so position 1 wins the tie
      // among neighbours. T = MT * 256 >> 8 = MT, and d = 100 replaces the centre only
      // when 100 > MT.
      settings = '{16, 0, 99, 0, 0, 0, 0};
      for (int k = 0; k < 9; k++)
        window[k] = '{0, 0, 0};
      window[0] = '{100, 0, 0};
      window[1] = '{0, 0, 7};
      result = vector_median(window, settings, 9);
      if (result.x != 0 || result.cost != 7)
        fault("model: median replaces at d > T");
      settings.median_threshold = 100;
      result = vector_median(window, settings, 9);
      if (result.x != 100)
        fault("model: median keeps at d = T");
      // equal scores everywhere keep the centre
      for (int k = 0; k < 9; k++)
        window[k] = '{5, 5, 9};
      result = vector_median(window, '{16, 0, 0, 0, 0, 0, 0}, 9);
      if (result.cost != 9 || result.x != 5)
        fault("model: median tie");
      // cost-scaled threshold: MT 300, c0 128 -> 300 * 128 >> 8 = 150

      // smoothing: centre (0, 0) of cost 33 and eight (8, 0) of cost 0, SCS 0, SDS 3.
      // d = 8 gives e = 15, so w = 240 around a centre weight of 1 * 16. S = 1,936,
      // NX = 15,360 and x = floor((30,720 + 1,936) / 3,872) = 8 (mean 7.93).
      for (int k = 0; k < 9; k++)
        window[k] = '{8, 0, 0};
      window[0] = '{0, 0, 33};
      result = smooth(window, '{16, 0, 0, 0, 3, 0, 0});
      if (result.x != 8 || result.y != 0 || result.cost != 33)
        fault("model: smoothing");

      // class: fx 20 against SX -300 (average -19) leaves 1, occluded only when OT < 1
      if (checked_class('{20, 0, 50}, -300, 0, '{16, 0, 0, 0, 0, 0, 50}) != 1
          || checked_class('{20, 0, 50}, -300, 0, '{16, 0, 0, 0, 0, 1, 50}) != 3
          || checked_class('{20, 0, 51}, -300, 0, '{16, 0, 0, 0, 0, 1, 50}) != 2)
        fault("model: class");
    endtask

    task finish_run();
      wait_ready();
      idle(3 * LATENCY);
      pm_settle();
      finished = 1;
      if (model.expected.size() != 0)
        fault($sformatf("%0d expected outputs never seen", model.expected.size()));
      if (outputs_checked == 0)
        fault("no output checked");
      if (model.errors_seen > 0 && test != "protocol" && test != "heights" && test.substr(0, 5) != "resets")
        fault($sformatf("the stimulus itself broke the protocol: %s", model.error_cause));
      $display("run %s: %0d outputs checked, %0d with the class relaxed, forward classes %0d/%0d/%0d/%0d, %0d cycles",
               test, outputs_checked, relaxed_checks, class_count[0], class_count[1], class_count[2],
               class_count[3], cycle);
      if (error_delay_max > 0)
        $display("out_error rose at most %0d cycles after the offending beat", error_delay_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (test == "workload")
        $display("FIGURE row_period_cycles %0d", row_period_max);
      finished = 1;
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d mismatches", failures);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    task main();
      if (!$value$plusargs("test=%s", test))
        test = "short_on";
      trace = $test$plusargs("trace");
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (random_state == 0)
        random_state = 1;
      ports.rst_n = 0;
      ports.in_valid = 0;
      ports.in_data = '0;
      ports.scan_en = 0;
      ports.scan_mode = 0;
      ports.scan_in = '0;
      model_selftest();

      case (test)
        "short_off",
        "resets_off":      power_up(1, 0);
        "resets_isolated": power_up(1, 1);
        default:           power_up(0, 1);
      endcase

      case (test)
        "workload":        run_workload();
        "short_on":        run_short();
        "short_off":       run_short();
        "game_mode":       run_game_mode();
        "settings":        run_settings();
        "heights":         run_heights();
        "region_reset":    run_region_reset();
        "resets":          run_resets(0);
        "resets_isolated",
        "resets_off":      run_resets(1);
        "protocol":        run_protocol();
        "reset_pulses":    run_reset_pulses();
        default:           fault($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask

    // Every field is set here, because gate-level runs start variables at random.
    function new(virtual mvpp_bench_ports ports_in);
      ports = ports_in;
      failures = 0;
      finished = 0;
      vclk_period = 0;
      pm_period = 0;
      trace = 0;
      cycle = 0;
      reset_sync1 = 0;
      reset_sync2 = 0;
      vclk_in_reset = 1;
      for (int i = 0; i < HISTORY; i++) begin
        cycle_time[i] = 0;
        clamp_history[i] = YES;
        running_history[i] = NO;
      end
      pm_iso_register = YES;
      pm_reset_register = YES;
      pm_edges = 0;
      pm_sync1 = 0;
      pm_sync2 = 0;
      for (int i = 0; i < 64; i++) begin
        pm_edge_time[i] = 0;
      end
      iso_target = 1;
      domain_reset_n_target = 0;
      pm_reset_n_target = 0;
      pm_applied_time = 0;
      ack_check = 0;
      output_check = 0;
      latency_max = 0;
      latency_min = 1000;
      outputs_checked = 0;
      relaxed_checks = 0;
      for (int i = 0; i < 4; i++)
        class_count[i] = 0;
      forward_row_start = -1;
      row_period_max = 0;
      error_delay_max = 0;
      error_seen_cycle = -1;
      error_reported = 0;
      last_driven = 0;
      ready_cycle = 0;
      inject_dir = -1;
      idle_inject_dir = -1;
      index_dir = -1;
      drop_first_dir = -1;
      extra_last_dir = -1;
      pm_active = 0;
      pm_issue_time = 0;
      pm_issue_cycle = 0;
      pm_at_row_start = 0;
      flush_settings = 0;
      stripes = 0;
      frame_index = 0;
      next_width = 16;
      order_mode = 2;
      idle_percent = 0;
      gap_max = 0;
      settings_percent = 0;
      frame_width = 16;
      release_row = 0;
      frame_index_row_dir = -1;
      frame_index_row_y = -1;
      pm_sequence_done = 0;
      settings_at_reset = '{1920, 4, 256, 4, 4, 64, 32};
      model = new(MEDIAN_CANDIDATES, settings_at_reset);
    endfunction

  endclass

endpackage
