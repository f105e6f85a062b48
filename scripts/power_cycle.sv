`timescale 1ps/1ps

module mvpp_power_cycle;

  logic        vclk = 1'b0;
  logic        pm_clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        pm_rst_n;
  logic        pm_iso;
  logic        pm_sw_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire         out_valid;
  wire  [40:0] out_data;
  wire         out_error;
  wire         pm_iso_ack;
  wire         pm_sw_rst_ack;
  wire  [7:0]  scan_out;

  // VDD_SW, read by every switched cell wrapper
  logic supply_off = 1'b0;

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

  // clocks, edge for edge as in the reference run
  initial
    forever #421 vclk = ~vclk;

  initial begin
    #3700;
    forever #10000 pm_clk = ~pm_clk;
  end

  // clamp outputs
  // The script lists them from the netlist as CLAMPS and clamp_outputs.
  `include "power_cycle_clamps.svh"

  logic        clamps_watched = 1'b0;
  longint      clamp_first = -1;
  logic [CLAMPS-1:0] clamp_first_value;
  int          clamp_cycles = 0;

  always @(clamp_outputs or clamps_watched) begin
    if (clamps_watched && $isunknown(clamp_outputs) && clamp_first < 0) begin
      clamp_first = $time;
      clamp_first_value = clamp_outputs;
    end
  end

  always @(negedge vclk)
    if (clamps_watched && $isunknown(clamp_outputs))
      clamp_cycles++;

  // The clamps are watched from the cut until the region is out of reset.
  // The power manager lowers pm_iso only after that, and from then on the
  // clamps may pass the region's own values, scan data included.
  int phase = 0;

  always @(posedge pm_sw_rst_ack)
    if (phase == 2)
      clamps_watched = 1'b0;

  // counts by phase: 0 before the cut, 1 with VDD_SW off, 2 after it returns
  int checked_cycles = 0;
  int outputs [3] = '{0, 0, 0};
  int rows [3] = '{0, 0, 0};
  int classes [3][4];
  int relaxed = 0;
  int mismatches = 0;
  int phase_mismatches [3] = '{0, 0, 0};
  int unknown_words = 0;
  int unknown_control = 0;
  int ack_samples = 0;
  int ack_mismatches = 0;
  int protocol_faults = 0;
  int cycles = 0;
  int cycles_off = 0;

  always @(posedge vclk) begin
    cycles++;
    if (supply_off)
      cycles_off++;
    if (cycles % 500 == 0) begin
      $display("POWER progress %0d cycles", cycles);
      $fflush;
    end
  end

  function automatic string describe(logic [40:0] word);
    return $sformatf("dir %0d row %0d first %0d class %0d cost %0d y %0d x %0d", word[40], word[36:32], word[37],
                     word[31:30], word[29:22], $signed(word[21:11]), $signed(word[10:0]));
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    phase_mismatches[phase]++;
    if (mismatches <= 10)
      $display("POWER mismatch %0t ps: %s", $time, message);
  endfunction

  // one egress sample against the model
  task automatic check_output(int valid, string error, logic [40:0] expected, int mode);
    bit match;
    checked_cycles++;
    if ($isunknown(out_valid) || $isunknown(out_error)) begin
      if (unknown_control == 0)
        $display("POWER unknown control at %0t ps: out_valid=%b out_error=%b", $time, out_valid, out_error);
      unknown_control++;
    end
    if (error == "0" && out_error !== 1'b0)
      mismatch($sformatf("out_error=%b", out_error));
    if (!valid) begin
      if (out_valid !== 1'b0)
        mismatch($sformatf("out_valid=%b with no output due", out_valid));
      return;
    end
    if (out_valid !== 1'b1) begin
      mismatch($sformatf("out_valid=%b, expected %s", out_valid, describe(expected)));
      return;
    end
    if ($isunknown(out_data)) begin
      if (unknown_words == 0)
        $display("POWER unknown out_data at %0t ps: %b", $time, out_data);
      unknown_words++;
    end
    case (mode)
      0: match = out_data === expected;
      1: match = out_data[40:32] === expected[40:32] && out_data[29:0] === expected[29:0]
                 && (out_data[31:30] === expected[31:30] || out_data[31:30] === 2'd0);
      default: match = out_data[40:32] === expected[40:32] && out_data[29:0] === expected[29:0]
                       && !$isunknown(out_data[31:30]);
    endcase
    if (mode != 0)
      relaxed++;
    if (!match)
      mismatch($sformatf("expected %s, actual %s", describe(expected), describe(out_data)));
    outputs[phase]++;
    if (out_data[37] === 1'b1)
      rows[phase]++;
    if (out_data[40] === 1'b1 && !$isunknown(out_data[31:30]))
      classes[phase][out_data[31:30]]++;
  endtask

  // acknowledges against the bench's expectation, "-" where either value is allowed
  task automatic check_acknowledges(string iso, string running);
    ack_samples++;
    if ($isunknown(pm_iso_ack) || $isunknown(pm_sw_rst_ack)) begin
      if (unknown_control == 0)
        $display("POWER unknown control at %0t ps: pm_iso_ack=%b pm_sw_rst_ack=%b", $time, pm_iso_ack, pm_sw_rst_ack);
      unknown_control++;
    end
    if ((iso != "-" && pm_iso_ack !== (iso == "1")) || (running != "-" && pm_sw_rst_ack !== (running == "1"))) begin
      ack_mismatches++;
      mismatch($sformatf("pm_iso_ack=%b pm_sw_rst_ack=%b, expected %s %s", pm_iso_ack, pm_sw_rst_ack, iso, running));
    end
  endtask

  // VDD_SW follows the entry and exit sequences of the power manager
  task automatic switch_supply(int on);
    if (!on) begin
      if (pm_iso_ack !== 1'b1 || pm_sw_rst_ack !== 1'b0) begin
        protocol_faults++;
        $display("POWER fault %0t ps: supply cut with pm_iso_ack=%b pm_sw_rst_ack=%b", $time, pm_iso_ack, pm_sw_rst_ack);
      end
      supply_off = 1'b1;
      clamps_watched = 1'b1;
      phase = 1;
    end else begin
      if (pm_sw_rst_n !== 1'b0 || pm_sw_rst_ack !== 1'b0) begin
        protocol_faults++;
        $display("POWER fault %0t ps: supply restored with pm_sw_rst_n=%b pm_sw_rst_ack=%b", $time, pm_sw_rst_n,
                 pm_sw_rst_ack);
      end
      supply_off = 1'b0;
      phase = 2;
    end
    $display("POWER supply %0d at %0t ps", on, $time);
  endtask

  // record of the reference run, replayed at its own times
  string       record_name;
  int          file;
  string       line;
  string       kind;
  longint      when;
  int          fields;
  bit          complete = 1'b0;
  logic [6:0]  levels;
  logic [39:0] beat;
  logic [7:0]  scan;
  int          valid;
  int          mode;
  int          on;
  string       error;
  string       iso;
  string       running;
  logic [40:0] word;

  task automatic unparsed();
    $display("POWER error unparsed record line: %s", line);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("record=%s", record_name))
      record_name = "power_cycle.record";
    file = $fopen(record_name, "r");
    if (file == 0) begin
      $display("POWER error cannot read %s", record_name);
      $finish;
    end
    while (!complete && $fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", kind, when) != 2)
        unparsed();
      if (when > $time)
        #(when - $time);
      if (kind == "I") begin
        fields = $sscanf(line, "I %d %b %b %h %b %b %b %b %b %h", when, levels[0], levels[1], beat, levels[2],
                         levels[3], levels[4], levels[5], levels[6], scan);
        if (fields != 10)
          unparsed();
        rst_n = levels[0];
        in_valid = levels[1];
        in_data = beat;
        pm_rst_n = levels[2];
        pm_iso = levels[3];
        pm_sw_rst_n = levels[4];
        scan_en = levels[5];
        scan_mode = levels[6];
        scan_in = scan;
      end else if (kind == "O") begin
        fields = $sscanf(line, "O %d %d %s %h %d", when, valid, error, word, mode);
        if (!(fields == 3 && valid == 0) && !(fields == 5 && valid == 1))
          unparsed();
        check_output(valid, error, word, mode);
      end else if (kind == "A") begin
        if ($sscanf(line, "A %d %s %s", when, iso, running) != 3)
          unparsed();
        check_acknowledges(iso, running);
      end else if (kind == "P") begin
        if ($sscanf(line, "P %d %d", when, on) != 2)
          unparsed();
        switch_supply(on);
      end else if (kind == "F") begin
        complete = 1'b1;
      end else begin
        unparsed();
      end
    end
    if (!complete) begin
      $display("POWER error the record ends without its last line");
      $finish;
    end

    $display("POWER cycles %0d off %0d checked %0d", cycles, cycles_off, checked_cycles);
    for (int p = 0; p < 3; p++)
      $display("POWER phase %0d outputs %0d rows %0d mismatches %0d classes %0d %0d %0d %0d", p, outputs[p], rows[p],
               phase_mismatches[p], classes[p][0], classes[p][1], classes[p][2], classes[p][3]);
    $display("POWER counts mismatches %0d relaxed %0d unknown_words %0d unknown_control %0d acks %0d ack_mismatches %0d faults %0d",
             mismatches, relaxed, unknown_words, unknown_control, ack_samples, ack_mismatches, protocol_faults);
    if (clamp_first >= 0)
      $display("POWER clamps unknown at %0t ps value %b cycles %0d", clamp_first, clamp_first_value, clamp_cycles);
    else
      $display("POWER clamps known cycles 0");
    $display("POWER done");
    $finish;
  end

  initial
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < 4; c++)
        classes[p][c] = 0;

endmodule
