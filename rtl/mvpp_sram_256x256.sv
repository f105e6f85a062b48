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
  // The macro output is only defined in the cycle after a read, so the word is
  // taken into a register then and read from there. The line buffers read a
  // word no earlier than the cycle after that, so the macro output never needs
  // to reach them directly, and the wide select stays off their lane path.
  always_ff @(posedge clk) begin
    read_valid_q <= enable_q & ~write_q;
    if (read_valid_q) begin
      hold_q <= macro_data;
    end
  end

  assign read_data = hold_q;

endmodule
