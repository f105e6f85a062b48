module mvpp_line_buffer
  import mvpp_pkg::*;
#(
  parameter logic DIR = 1'b0,
  parameter int   COLUMN_OFFSET = 0,
  parameter int   TOP_ROW = 1
) (
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t      slot_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  vector_t   data,
  input  settings_t banks [BANKS],
  output vector_t   above2,
  output vector_t   above1
);

  localparam logic [10:0] OFFSET = 11'(COLUMN_OFFSET);

  // verilator lint_off UNUSEDSIGNAL
  settings_t    settings;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0]  row_length;
  logic [10:0]  position;
  logic [7:0]   next_word;
  logic [2:0]   next_lane;
  logic [7:0]   last_word;
  logic         next_active;
  logic         next_in_row;
  logic         next_read;
  logic         next_write;
  logic         next_swap;
  logic [7:0]   read_address;
  logic         active;
  logic         read;
  logic         write;
  logic         swap;
  logic         newer_next;
  logic         top_next;
  logic [7:0]   above1_select [2];
  logic [7:0]   above2_select [2];
  vector_t      lanes [2][8];
  logic [7:0]   address;
  logic         newer;
  logic         assembly_clk;
  vector_t      assembly [7];
  logic [255:0] write_data;
  logic [255:0] read_data [2];
  vector_t      saved6 [2];
  vector_t      saved7 [2];

  // slot control
  // The control of each slot is decoded one cycle ahead from the tag that enters the
  // stage before this one, and registered here next to the macros and lane
  // multiplexers. The tag register it follows loads every cycle, so the registered
  // control always belongs to the slot now at this stage.
  assign settings = (slot_tag.bank == 2'd2) ? banks[2] : (slot_tag.bank == 2'd1) ? banks[1] : banks[0];
  assign row_length = settings.row_length;

  assign position = slot_tag.x - OFFSET;
  assign next_word = position[10:3];
  assign next_lane = position[2:0];
  assign last_word = row_length[10:3] - 8'd1;
  assign next_active = slot_tag.valid & (slot_tag.dir == DIR);
  assign next_in_row = next_active & (position < row_length);

  // access schedule
  // Both macros are read at lane 5 for the next word, which after the last word is
  // word 0 of the next row, and the older macro is written at lane 7. Lanes 6 and 7
  // are served from saved copies because the read changes the held data before them.
  assign next_read = next_in_row & (next_lane == 3'd5);
  assign next_write = next_in_row & (next_lane == 3'd7);
  assign next_swap = next_write & (next_word == last_word);
  assign read_address = (next_word == last_word) ? 8'd0 : next_word + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
      swap <= 1'b0;
    end else begin
      active <= next_active;
      read <= next_read;
      write <= next_write;
      swap <= next_swap;
    end
  end

  always_ff @(posedge clk) begin
    address <= next_write ? next_word : read_address;
  end

  // row roles, swapped after the last word of every row is written
  always_ff @(posedge clk) begin
    if (reset) begin
      newer <= 1'b0;
    end else if (swap) begin
      newer <= ~newer;
    end
  end

  // write assembly
  mvpp_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly[6] <= data;
    for (int k = 0; k < 6; k++) begin
      assembly[k] <= assembly[k + 1];
    end
  end

  assign write_data = {16'd0, data, assembly[6], assembly[5], assembly[4], assembly[3], assembly[2], assembly[1], assembly[0]};

  // row memories
  mvpp_sram_256x256 u_ram0 (
    .clk        (clk),
    .read       (read),
    .write      (write & newer),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  mvpp_sram_256x256 u_ram1 (
    .clk        (clk),
    .read       (read),
    .write      (write & ~newer),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // lanes 6 and 7 of the current word
  always_ff @(posedge clk) begin
    if (read) begin
      for (int m = 0; m < 2; m++) begin
        saved6[m] <= read_data[m][209:180];
        saved7[m] <= read_data[m][239:210];
      end
    end
  end

  // lane select
  // The selects are registered one-hot for the slot that follows, with the row
  // roles it will see, so each output is one AND-OR tree. They are all low for a
  // slot of the other direction, so the two directions' outputs can be ORed.
  // On the window's top row the row above is replicated, so above2 then takes
  // the newer row as well.
  assign newer_next = newer ^ swap;
  assign top_next = slot_tag.y == 11'(TOP_ROW);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      above1_select[0][k] <= next_active & (next_lane == 3'(k)) & ~newer_next;
      above1_select[1][k] <= next_active & (next_lane == 3'(k)) & newer_next;
      above2_select[0][k] <= next_active & (next_lane == 3'(k)) & (newer_next ^ top_next);
      above2_select[1][k] <= next_active & (next_lane == 3'(k)) & ~(newer_next ^ top_next);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_lane
    for (genvar k = 0; k < 6; k++) begin : g_held
      assign lanes[m][k] = read_data[m][30 * k +: 30];
    end

    assign lanes[m][6] = saved6[m];
    assign lanes[m][7] = saved7[m];
  end

  always_comb begin
    above1 = '0;
    above2 = '0;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 8; k++) begin
        above1 = above1 | (lanes[m][k] & {30{above1_select[m][k]}});
        above2 = above2 | (lanes[m][k] & {30{above2_select[m][k]}});
      end
    end
  end

endmodule
