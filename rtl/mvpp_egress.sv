module mvpp_egress
  import mvpp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  tag_t        smo_slot_tag,
  input  tag_t        smo_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  vector_t     smo_vec,
  input  logic [1:0]  class_in,
  input  settings_t   banks [BANKS],
  output logic        out_valid,
  output logic [40:0] out_data,
  output logic        clamp_load,
  output logic        clamp_value
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic       dir;
    logic       first_row;
    logic       last_row;
    logic       first_block;
    logic [4:0] row_index;
    logic       iso;
    vector_t    vector;
  } lane_t;

  logic [10:0]      row_length;
  logic             output_slot;
  lane_t            head;
  logic [DEPTH-1:0] lane_valid;
  logic [DEPTH:0]   stage_enable;
  logic [DEPTH:0]   stage_clk;

  // output slot and its tags
  // The range test is made a cycle ahead from the tag entering the smoothing's last
  // stage. It is reset with the slot valid bits, so that a reset of any width, one
  // cycle included, empties the pipeline.
  assign row_length = banks[smo_slot_tag.bank].row_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_slot <= 1'b0;
    end else begin
      output_slot <= smo_slot_tag.valid && smo_slot_tag.x >= 11'd2 && smo_slot_tag.x <= row_length + 11'd1 && smo_slot_tag.y >= 11'd2;
    end
  end

  assign head.dir = smo_tag.dir;
  assign head.first_row = smo_tag.y == 11'd2;
  assign head.last_row = smo_tag.flush_row == 2'd2;
  assign head.first_block = smo_tag.x == 11'd2;
  assign head.row_index = smo_tag.y[4:0] - 5'd2;
  assign head.iso = smo_tag.iso;
  assign head.vector = smo_vec;

  // slot valid, S21 to S26
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[DEPTH-2:0], output_slot};
    end
  end

  // alignment delay, each stage loads only behind a valid slot
  assign stage_enable = {lane_valid, output_slot};

  for (genvar k = 0; k <= DEPTH; k++) begin : g_stage
    mvpp_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_enable[k]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_delay
    // verilator lint_off UNUSEDSIGNAL
    lane_t lane;
    // verilator lint_on UNUSEDSIGNAL
    if (k == 0) begin : g_head
      always_ff @(posedge stage_clk[k]) begin
        lane <= head;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        lane <= g_delay[k-1].lane;
      end
    end
  end

  // isolation change of the slot reaching the clamps next cycle
  assign clamp_load = lane_valid[DEPTH-2];
  assign clamp_value = g_delay[DEPTH-2].lane.iso;

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid[DEPTH-1];
    end
  end

  always_ff @(posedge stage_clk[DEPTH]) begin
    out_data <= {g_delay[DEPTH-1].lane.dir, g_delay[DEPTH-1].lane.first_row, g_delay[DEPTH-1].lane.last_row, g_delay[DEPTH-1].lane.first_block, g_delay[DEPTH-1].lane.row_index, class_in, g_delay[DEPTH-1].lane.vector};
  end

endmodule
