module mvpp_clamp (
  input  logic [1:0] class_in,
  input  logic       region_scan_in,
  input  logic       clamp_enable,
  input  logic       scan_mode,
  output logic [1:0] class_out,
  output logic       region_scan_out
);

  logic functional;
  logic isolate;
  logic open;

  // enable, forced off in both scan modes
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A(scan_mode),
    .Y(functional)
  );

  AND2x2_ASAP7_75t_R u_enable_and (
    .A(clamp_enable),
    .B(functional),
    .Y(isolate)
  );

  INVx1_ASAP7_75t_R u_enable_inv (
    .A(isolate),
    .Y(open)
  );

  // clamp cells, isolated value 0
  AND2x2_ASAP7_75t_R u_class0_and (
    .A(class_in[0]),
    .B(open),
    .Y(class_out[0])
  );

  AND2x2_ASAP7_75t_R u_class1_and (
    .A(class_in[1]),
    .B(open),
    .Y(class_out[1])
  );

  AND2x2_ASAP7_75t_R u_scan_and (
    .A(region_scan_in),
    .B(open),
    .Y(region_scan_out)
  );

endmodule
