module mvpp_tb;

  import mvpp_bench_pkg::*;

  mvpp_bench_ports ports ();
  mvpp_bench       bench;
  real             vclk_period;

  // design inputs, copied from the interface after the bench has written it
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

  // clocks, pm_clk offset so that its edges drift against vclk
  initial begin
    if (!$value$plusargs("period_ns=%f", vclk_period))
      vclk_period = 0.8417;
    ports.vclk = 0;
    forever #(vclk_period / 2.0) ports.vclk = ~ports.vclk;
  end

  initial begin
    ports.pm_clk = 0;
    #3.7;
    forever #10 ports.pm_clk = ~ports.pm_clk;
  end

  // After a write through a virtual interface, Verilator 5.046 misses some of the
  // design's combinational logic, so the design never reads a member that the bench
  // class writes. The copies follow each write by a quarter of a vclk period or
  // 1 ns of pm_clk, well before the next sampling edge.
  always @(negedge ports.vclk) begin
    #(vclk_period / 4.0);
    rst_n = ports.rst_n;
    in_valid = ports.in_valid;
    in_data = ports.in_data;
    scan_en = ports.scan_en;
    scan_mode = ports.scan_mode;
    scan_in = ports.scan_in;
  end

  always @(negedge ports.pm_clk) begin
    #1;
    pm_rst_n = ports.pm_rst_n;
    pm_iso = ports.pm_iso;
    pm_sw_rst_n = ports.pm_sw_rst_n;
  end

  // monitors sample at the rising edges, drivers and checkers act at the falling edges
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
    bench = new(ports);
    fork
      bench.watchdog();
    join_none
    bench.main();
  end

endmodule
