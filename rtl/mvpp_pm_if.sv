module mvpp_pm_if (
  input  logic clk,
  input  logic reset,
  input  logic clamp_load,
  input  logic clamp_value,
  input  logic block_empty,
  output logic iso_request,
  output logic clamp_enable,
  output logic region_reset,
  input  logic pm_clk,
  input  logic pm_rst_n,
  input  logic pm_iso,
  input  logic pm_sw_rst_n,
  output logic pm_iso_ack,
  output logic pm_sw_rst_ack
);

  logic pm_reset;
  logic iso_pm;
  logic domain_run_pm;
  logic domain_run;
  logic region_run;

  // pm_clk reset
  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_pm_rst_sync (
    .clk(pm_clk),
    .reset(1'b0),
    .d(~pm_rst_n),
    .q(pm_reset)
  );

  // request registers
  always_ff @(posedge pm_clk) begin
    if (pm_reset) begin
      iso_pm <= 1'b1;
      domain_run_pm <= 1'b0;
    end else begin
      iso_pm <= pm_iso;
      domain_run_pm <= pm_sw_rst_n;
    end
  end

  // requests into vclk
  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_iso_sync (
    .clk(clk),
    .reset(reset),
    .d(iso_pm),
    .q(iso_request)
  );

  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sw_rst_sync (
    .clk(clk),
    .reset(reset),
    .d(domain_run_pm),
    .q(domain_run)
  );

  // applied isolation and domain reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_enable <= 1'b1;
    end else if (clamp_load) begin
      clamp_enable <= clamp_value;
    end else if (block_empty) begin
      clamp_enable <= iso_request;
    end
  end

  // the acknowledge is taken from this register directly, so no gate sits in front of its synchronizer
  always_ff @(posedge clk) begin
    region_run <= ~reset & domain_run;
  end

  assign region_reset = ~region_run;

  // acknowledges into pm_clk
  // They have no reset: in and after pm_rst_n as at every other time, each reports
  // its vclk register as it was two pm_clk edges earlier, so an acknowledge never
  // claims clamps or a region reset that the vclk registers do not hold.
  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_iso_ack_sync (
    .clk(pm_clk),
    .reset(1'b0),
    .d(clamp_enable),
    .q(pm_iso_ack)
  );

  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sw_rst_ack_sync (
    .clk(pm_clk),
    .reset(1'b0),
    .d(region_run),
    .q(pm_sw_rst_ack)
  );

endmodule
