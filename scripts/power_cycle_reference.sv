package mvpp_power_cycle_pkg;

  import mvpp_model_pkg::*;
  import mvpp_bench_pkg::*;

  class mvpp_power_cycle_bench extends mvpp_bench;

    int record;
    bit supply_on;
    int cuts;
    int restores;

    function new(virtual mvpp_bench_ports ports_in, int record_in);
      super.new(ports_in);
      record = record_in;
      supply_on = 1;
      cuts = 0;
      restores = 0;
    endfunction

    // model word due in each checked cycle
    // A class mode other than exact comes from a power-manager request that
    // crosses into vclk next to the slot, so the netlist run accepts the same.
    function void check_outputs();
      longint now;
      string  error;
      now = cycle + 1;
      if (output_check) begin
        error = model.error_cycle < 0 ? "0" : "-";
        if (model.expected.size() > 0 && model.expected[0].slot_cycle + LATENCY == now)
          $fdisplay(record, "O %0t 1 %s %h %0d", $time, error, model.expected[0].data, model.expected[0].class_mode);
        else
          $fdisplay(record, "O %0t 0 %s", $time, error);
      end
      super.check_outputs();
    endfunction

    // acknowledges as the bench expects them, "-" for either value
    function string flag(int value);
      return value == EITHER ? "-" : $sformatf("%0d", value);
    endfunction

    function void check_acknowledges();
      int expected_iso;
      int expected_running;
      if (ack_check && pm_edges > 3) begin
        expected_iso = history_at(1, pm_edge_time[(pm_edges - 1) % 64]);
        expected_running = history_at(0, pm_edge_time[(pm_edges - 1) % 64]);
        $fdisplay(record, "A %0t %s %s", $time, flag(expected_iso), flag(expected_running));
      end
      super.check_acknowledges();
    endfunction

    function void supply(bit on);
      supply_on = on;
      $fdisplay(record, "P %0t %0d", $time, on);
      if (on)
        restores++;
      else
        cuts++;
    endfunction

    // VDD_SW goes off in the cycle after the entry sequence is acknowledged
    task cut_after_entry();
      forever begin
        @(negedge ports.vclk);
        if (supply_on && iso_target == 1 && domain_reset_n_target == 0 && pm_steps.size() == 0
            && ports.pm_iso_ack === 1'b1 && ports.pm_sw_rst_ack === 1'b0)
          supply(0);
      end
    endtask

    // The supply returns at the start of a forward row, and the domain reset is
    // released at the row start after it, so the region runs unreset for a row.
    int enter_frame;
    int enter_row;
    int restore_frame;
    int restore_row;

    task power_hook(int dir, int y);
      if (dir != 1)
        return;
      if (frame_index == enter_frame && y == enter_row) begin
        pm_queue(KIND_ISO, 1);
        pm_queue(KIND_DOMAIN_RESET, 0);
      end
      if (frame_index == restore_frame && y == restore_row) begin
        if (supply_on || pm_steps.size() != 0)
          fault("the supply is restored before the entry sequence has ended");
        supply(1);
        pm_queue(KIND_DOMAIN_RESET, 1);
        pm_queue(KIND_ISO, 0);
      end
    endtask

    // One vector and cost for every block of a row, and another for the next
    // row. The netlist simulates about fifteen times faster when the
    // arithmetic is quiet, and the classes still vary from row to row.
    task power_row(int dir, int y, int height);
      power_hook(dir, y);
      set_profile_noise(random_range(-300, 300), random_range(-24, 24));
      cost_low = random_range(0, 255);
      cost_high = cost_low;
      send_row(dir, y, y == 0, y == height - 1, frame_width, idle_percent);
      row_gap();
    endtask

    task power_frame(int height);
      bit backward_first;
      for (int y = 0; y < 12; y++)
        power_row(0, y, height);
      for (int r = 0; r < height; r++) begin
        if (r + 12 < height) begin
          backward_first = chance(50);
          if (backward_first) begin
            power_row(0, r + 12, height);
            power_row(1, r, height);
          end else begin
            power_row(1, r, height);
            power_row(0, r + 12, height);
          end
        end else begin
          power_row(1, r, height);
        end
      end
      frame_index++;
    endtask

    // frame 0 enters game mode at forward row 10 and ends with the supply off,
    // frame 1 starts at another row length and restores it at forward row 4,
    // frame 2 runs with the supply on throughout
    task run_power_cycle();
      order_mode = 2;
      idle_percent = 3;
      gap_max = 2;
      settings_percent = 10;
      pm_at_row_start = 1;
      noise_x = 0;
      noise_y = 0;
      outlier_percent = 0;
      enter_frame = 0;
      enter_row = 10;
      restore_frame = 1;
      restore_row = 4;
      fork
        cut_after_entry();
      join_none

      new_frame_settings(64);
      power_frame(32);

      new_frame_settings(48);
      power_frame(32);
      pm_settle();

      new_frame_settings(64);
      power_frame(24);
    endtask

    task main();
      test = "power_cycle";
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
      power_up(0, 1);
      run_power_cycle();
      if (cuts != 1 || restores != 1)
        fault($sformatf("%0d supply cuts and %0d restores instead of one each", cuts, restores));
      finish_run();
    endtask

  endclass

endpackage

module mvpp_power_cycle_reference;

  import mvpp_power_cycle_pkg::*;

  mvpp_bench_ports       ports ();
  mvpp_power_cycle_bench bench;
  string                 record_name;
  int                    record;

  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        pm_rst_n;
  logic        pm_iso;
  logic        pm_sw_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;

  mvpp dut (
    .vclk          (ports.vclk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (ports.out_valid),
    .out_data      (ports.out_data),
    .out_error     (ports.out_error),
    .pm_clk        (ports.pm_clk),
    .pm_rst_n      (pm_rst_n),
    .pm_iso        (pm_iso),
    .pm_sw_rst_n   (pm_sw_rst_n),
    .pm_iso_ack    (ports.pm_iso_ack),
    .pm_sw_rst_ack (ports.pm_sw_rst_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (ports.scan_out)
  );

  // clocks in whole picoseconds, as in the netlist run
  initial begin
    ports.vclk = 0;
    forever #421 ports.vclk = ~ports.vclk;
  end

  initial begin
    ports.pm_clk = 0;
    #3700;
    forever #10000 ports.pm_clk = ~ports.pm_clk;
  end

  // design inputs, copied from the interface and recorded for the netlist run
  // Idle cycles carry zero data instead of the bench's random words, which
  // would keep the netlist's arithmetic toggling.
  task automatic record_inputs();
    $fdisplay(record, "I %0t %b %b %h %b %b %b %b %b %h", $time, rst_n, in_valid, in_data,
              pm_rst_n, pm_iso, pm_sw_rst_n, scan_en, scan_mode, scan_in);
  endtask

  always @(negedge ports.vclk) begin
    #210;
    rst_n = ports.rst_n;
    in_valid = ports.in_valid;
    in_data = ports.in_valid ? ports.in_data : '0;
    scan_en = ports.scan_en;
    scan_mode = ports.scan_mode;
    scan_in = ports.scan_in;
    record_inputs();
  end

  always @(negedge ports.pm_clk) begin
    #1000;
    pm_rst_n = ports.pm_rst_n;
    pm_iso = ports.pm_iso;
    pm_sw_rst_n = ports.pm_sw_rst_n;
    record_inputs();
  end

  always @(posedge ports.vclk)
    if (bench != null)
      bench.vclk_rising();

  always @(negedge ports.vclk)
    if (bench != null)
      bench.check_outputs();

  always @(posedge ports.pm_clk)
    if (bench != null)
      bench.pm_rising();

  always @(negedge ports.pm_clk)
    if (bench != null) begin
      bench.pm_drive();
      bench.check_acknowledges();
    end

  initial begin
    if (!$value$plusargs("record=%s", record_name))
      record_name = "power_cycle.record";
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $display("cannot write %s", record_name);
      $display("BENCH FAIL");
      $finish;
    end
    bench = new(ports, record);
    fork
      bench.watchdog();
    join_none
    bench.main();
  end

  final begin
    $fdisplay(record, "F %0t", $time);
    $fclose(record);
  end

endmodule
