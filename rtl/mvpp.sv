module mvpp
  import mvpp_pkg::*;
#(
  parameter int MEDIAN_CANDIDATES = 5
) (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        out_valid,
  output logic [40:0] out_data,
  output logic        out_error,
  input  logic        pm_clk,
  input  logic        pm_rst_n,
  input  logic        pm_iso,
  input  logic        pm_sw_rst_n,
  output logic        pm_iso_ack,
  output logic        pm_sw_rst_ack,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan inputs are connected when the chains are stitched after synthesis
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic      reset;
  tag_t      slot_tag;
  tag_t      ing_tag;
  vector_t   ing_vec;
  settings_t banks [BANKS];
  logic      block_empty;
  logic      iso_request;

  vector_t   ib_bwd_above2;
  vector_t   ib_bwd_above1;
  vector_t   ib_fwd_above2;
  vector_t   ib_fwd_above1;
  vector_t   ib_above2;
  vector_t   ib_above1;

  tag_t      med_slot_tag;
  tag_t      med_tag;
  vector_t   med_vec;

  vector_t   ml_bwd_above2;
  vector_t   ml_bwd_above1;
  vector_t   ml_fwd_above2;
  vector_t   ml_fwd_above1;
  vector_t   ml_above2;
  vector_t   ml_above1;

  tag_t      smo_slot_tag;
  tag_t      smo_tag;
  vector_t   smo_vec;

  logic [1:0] region_class;
  logic       region_scan_out;
  logic [1:0] clamped_class;
  logic       clamped_scan_out;

  logic       clamp_load;
  logic       clamp_value;
  logic       clamp_enable;
  logic       region_reset;

  // reset synchronizer
  mvpp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_rst_sync (
    .clk(vclk),
    .reset(1'b0),
    .d(~rst_n),
    .q(reset)
  );

  // ingress
  mvpp_ingress u_ingress (
    .clk(vclk),
    .reset(reset),
    .in_valid(in_valid),
    .in_data(in_data),
    .iso_request(iso_request),
    .slot_tag(slot_tag),
    .ing_tag(ing_tag),
    .ing_vec(ing_vec),
    .banks(banks),
    .error(out_error),
    .block_empty(block_empty)
  );

  // input-row buffers
  mvpp_line_buffer #(
    .DIR(1'b0),
    .COLUMN_OFFSET(0),
    .TOP_ROW(1)
  ) u_ib_bwd (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_tag(slot_tag),
    .data(ing_vec),
    .banks(banks),
    .above2(ib_bwd_above2),
    .above1(ib_bwd_above1)
  );

  mvpp_line_buffer #(
    .DIR(1'b1),
    .COLUMN_OFFSET(0),
    .TOP_ROW(1)
  ) u_ib_fwd (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_tag(slot_tag),
    .data(ing_vec),
    .banks(banks),
    .above2(ib_fwd_above2),
    .above1(ib_fwd_above1)
  );

  // a buffer's outputs are zero for slots of the other direction, and above2 is
  // already the row above the window's top row
  assign ib_above2 = ib_fwd_above2 | ib_bwd_above2;
  assign ib_above1 = ib_fwd_above1 | ib_bwd_above1;

  // median
  mvpp_median #(
    .MEDIAN_CANDIDATES(MEDIAN_CANDIDATES)
  ) u_median (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_tag(slot_tag),
    .ing_tag(ing_tag),
    .ing_vec(ing_vec),
    .above2(ib_above2),
    .above1(ib_above1),
    .banks(banks),
    .med_slot_tag(med_slot_tag),
    .med_tag(med_tag),
    .med_vec(med_vec)
  );

  // median-row buffers
  mvpp_line_buffer #(
    .DIR(1'b0),
    .COLUMN_OFFSET(1),
    .TOP_ROW(2)
  ) u_ml_bwd (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_tag(med_slot_tag),
    .data(med_vec),
    .banks(banks),
    .above2(ml_bwd_above2),
    .above1(ml_bwd_above1)
  );

  mvpp_line_buffer #(
    .DIR(1'b1),
    .COLUMN_OFFSET(1),
    .TOP_ROW(2)
  ) u_ml_fwd (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_tag(med_slot_tag),
    .data(med_vec),
    .banks(banks),
    .above2(ml_fwd_above2),
    .above1(ml_fwd_above1)
  );

  assign ml_above2 = ml_fwd_above2 | ml_bwd_above2;
  assign ml_above1 = ml_fwd_above1 | ml_bwd_above1;

  // smoothing
  mvpp_smooth u_smooth (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .med_slot_tag(med_slot_tag),
    .med_tag(med_tag),
    .med_vec(med_vec),
    .above2(ml_above2),
    .above1(ml_above1),
    .banks(banks),
    .smo_slot_tag(smo_slot_tag),
    .smo_tag(smo_tag),
    .smo_vec(smo_vec)
  );

  // switched region
  mvpp_consistency u_consistency (
    .clk(vclk),
    .region_reset(region_reset),
    .scan_en(scan_en),
    .smo_slot_tag(smo_slot_tag),
    .smo_tag(smo_tag),
    .smo_vec(smo_vec),
    .banks(banks),
    .region_class(region_class),
    .region_scan_out(region_scan_out)
  );

  // isolation
  mvpp_clamp u_clamp (
    .class_in(region_class),
    .region_scan_in(region_scan_out),
    .clamp_enable(clamp_enable),
    .scan_mode(scan_mode),
    .class_out(clamped_class),
    .region_scan_out(clamped_scan_out)
  );

  // egress
  mvpp_egress u_egress (
    .clk(vclk),
    .reset(reset),
    .scan_en(scan_en),
    .smo_slot_tag(smo_slot_tag),
    .smo_tag(smo_tag),
    .smo_vec(smo_vec),
    .class_in(clamped_class),
    .banks(banks),
    .out_valid(out_valid),
    .out_data(out_data),
    .clamp_load(clamp_load),
    .clamp_value(clamp_value)
  );

  // power-manager interface
  mvpp_pm_if u_pm_if (
    .clk(vclk),
    .reset(reset),
    .clamp_load(clamp_load),
    .clamp_value(clamp_value),
    .block_empty(block_empty),
    .iso_request(iso_request),
    .clamp_enable(clamp_enable),
    .region_reset(region_reset),
    .pm_clk(pm_clk),
    .pm_rst_n(pm_rst_n),
    .pm_iso(pm_iso),
    .pm_sw_rst_n(pm_sw_rst_n),
    .pm_iso_ack(pm_iso_ack),
    .pm_sw_rst_ack(pm_sw_rst_ack)
  );

  // region chain leaves through the clamp, the others are stitched after synthesis
  assign scan_out = {1'b0, clamped_scan_out, 6'b0};

endmodule
