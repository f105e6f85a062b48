interface mvpp_bench_ports;
  logic        vclk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        out_valid;
  logic [40:0] out_data;
  logic        out_error;
  logic        pm_clk;
  logic        pm_rst_n;
  logic        pm_iso;
  logic        pm_sw_rst_n;
  logic        pm_iso_ack;
  logic        pm_sw_rst_ack;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
endinterface
