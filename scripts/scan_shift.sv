`timescale 1ps/1ps

module mvpp_scan_shift;

  logic        clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic        pm_rst_n = 1'b1;
  logic        pm_iso = 1'b0;
  logic        pm_sw_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire         out_valid;
  wire  [40:0] out_data;
  wire         out_error;
  wire         pm_iso_ack;
  wire         pm_sw_rst_ack;
  wire  [7:0]  scan_out;

  // both clock ports take the 10 ns shift clock
  mvpp dut (
    .vclk          (clock),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_error     (out_error),
    .pm_clk        (clock),
    .pm_rst_n      (pm_rst_n),
    .pm_iso        (pm_iso),
    .pm_sw_rst_n   (pm_sw_rst_n),
    .pm_iso_ack    (pm_iso_ack),
    .pm_sw_rst_ack (pm_sw_rst_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycles = 0;
  int bits = 0;
  int seed = 1;
  string trace = "scan_shift.trace";
  int file;

  // One line per cycle: the cycle, scan_out as it stands before the rising
  // edge, and the scan_in that the edge takes. Random bits lead and zeros
  // follow, because every flop toggles with each change of the pattern and a
  // long random pattern makes the run about ten times slower.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("bits=%d", bits));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace));
    file = $fopen(trace, "w");
    if (file == 0 || cycles <= 0) begin
      $display("SHIFT error: no trace file or no cycle count");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4000;
      scan_in = cycle < bits ? $random(seed) : 8'h00;
      #1000;
      $fdisplay(file, "%0d %b %b", cycle, scan_out, scan_in);
      clock = 1'b1;
      #5000;
      clock = 1'b0;
    end
    $fclose(file);
    $display("SHIFT done %0d", cycles);
    $finish;
  end

endmodule
