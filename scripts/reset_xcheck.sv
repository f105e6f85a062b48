`timescale 1ps/1ps

module mvpp_reset_xcheck;

  logic        vclk = 1'b0;
  logic        pm_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pm_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_data = '0;
  logic        pm_iso;
  logic        pm_sw_rst_n;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         out_valid;
  wire  [40:0] out_data;
  wire         out_error;
  wire         pm_iso_ack;
  wire         pm_sw_rst_ack;
  wire  [7:0]  scan_out;

  mvpp dut (
    .vclk          (vclk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_error     (out_error),
    .pm_clk        (pm_clk),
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

  // clocks
  // pm_clk starts 3.7 ns late, so its edges drift against vclk.
  always #421 vclk = ~vclk;

  initial begin
    #3700;
    forever #10000 pm_clk = ~pm_clk;
  end

  // reset lengths and requests
  int vclk_low = 3;
  int pm_low = 3;
  int rows = 3;
  int row_length = 1920;
  int iso = 0;
  int domain_run = 1;

  initial begin
    void'($value$plusargs("vclk_low=%d", vclk_low));
    void'($value$plusargs("pm_low=%d", pm_low));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("iso=%d", iso));
    void'($value$plusargs("domain_run=%d", domain_run));
    pm_iso = iso[0];
    pm_sw_rst_n = domain_run[0];
  end

  // A domain's reset has acted once its port has been sampled low at three
  // rising edges, two for the synchronizer and one for the registers behind it.
  int vclk_low_edges = 0;
  int pm_low_edges = 0;
  logic vclk_acted = 1'b0;
  logic pm_acted = 1'b0;

  always @(posedge vclk) begin
    if (!rst_n) begin
      vclk_low_edges <= vclk_low_edges + 1;
      if (vclk_low_edges >= 2)
        vclk_acted <= 1'b1;
    end
  end

  always @(posedge pm_clk) begin
    if (!pm_rst_n) begin
      pm_low_edges <= pm_low_edges + 1;
      if (pm_low_edges >= 2)
        pm_acted <= 1'b1;
    end
  end

  // The acknowledges have no reset: each is a vclk register passed through two
  // pm_clk stages, and those registers take the pm_clk request registers, which
  // are known once pm_rst_n has acted. They are therefore sampled from the second
  // pm_clk edge after both domains' resets have acted.
  int   ack_edges = 0;
  logic ack_ready = 1'b0;

  always @(posedge pm_clk) begin
    if (pm_acted && vclk_acted) begin
      ack_edges <= ack_edges + 1;
      if (ack_edges >= 1)
        ack_ready <= 1'b1;
    end
  end

  // control outputs
  // Each is sampled from the edge at which its own domain's reset has acted, the
  // acknowledges as above.
  string ports [4] = '{"out_valid", "out_error", "pm_iso_ack", "pm_sw_rst_ack"};
  int unknown [4] = '{0, 0, 0, 0};
  int cycles = 0;
  int outputs = 0;

  always @(negedge vclk) begin
    logic [3:0] control;
    logic [3:0] acted;
    control = {pm_sw_rst_ack, pm_iso_ack, out_error, out_valid};
    acted = {ack_ready, ack_ready, vclk_acted, vclk_acted};
    if (vclk_acted)
      cycles++;
    for (int port = 0; port < 4; port++) begin
      if (acted[port] && $isunknown(control[port])) begin
        if (unknown[port] == 0)
          $display("XCHECK unknown %s=%b first at %0t ps", ports[port], control[port], $time);
        unknown[port]++;
      end
    end
    if (out_valid === 1'b1)
      outputs++;
  end

  // stimulus
  // Every beat carries the same vector, because only unknown values matter
  // here and quiet arithmetic makes the run about fifteen times faster.
  function automatic logic [39:0] vector_beat(int row, int column);
    logic [29:0] vector;
    vector = {8'd17, 11'h7fd, 11'd5};
    return {1'b0, 1'b0, row == 0, 1'b0, column == 0, row[4:0], vector};
  endfunction

  initial begin
    wait (vclk_low_edges >= vclk_low);
    @(negedge vclk);
    rst_n = 1'b1;
  end

  initial begin
    wait (pm_low_edges >= pm_low);
    @(negedge pm_clk);
    pm_rst_n = 1'b1;
  end

  // Backward rows at the minimum gap, once both resets are released. Rows 0
  // and 1 read line-buffer words that were never written, and output row 0
  // leaves while row 2 arrives.
  initial begin
    wait (rst_n && pm_rst_n);
    repeat (8) @(negedge vclk);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < row_length; column++) begin
        in_valid = 1'b1;
        in_data = vector_beat(row, column);
        @(negedge vclk);
      end
      in_valid = 1'b0;
      in_data = '0;
      repeat (2) @(negedge vclk);
    end
    repeat (200) @(negedge vclk);

    $display("XCHECK cycles %0d outputs %0d", cycles, outputs);
    for (int port = 0; port < 4; port++)
      $display("XCHECK count %s %0d", ports[port], unknown[port]);
    $display("XCHECK done");
    $finish;
  end

endmodule
