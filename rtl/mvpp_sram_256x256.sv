module mvpp_sram_256x256 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;
  logic         read_valid_q;
  logic [255:0] macro_data;
  logic [255:0] hold_q;

  // macro pin registers
  always_ff @(posedge clk) begin
    enable_q <= read | write;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // read data hold
  // The macro output is only defined in the cycle after a read, so it is
  // passed through in that cycle and held in a register afterwards.
  always_ff @(posedge clk) begin
    read_valid_q <= enable_q & ~write_q;
    hold_q <= read_data;
  end

  assign read_data = read_valid_q ? macro_data : hold_q;

endmodule
