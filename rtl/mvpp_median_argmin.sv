module mvpp_median_argmin #(
  parameter int COUNT = 3
) (
  input  logic [18:0]      score [COUNT],
  output logic [COUNT-1:0] wins
);

  // entry k wins when it is below every lower entry and no higher entry is below it
  for (genvar entry = 0; entry < COUNT; entry++) begin : g_entry
    logic [COUNT-1:0] beats;

    for (genvar other = 0; other < COUNT; other++) begin : g_other
      if (other < entry) begin : g_lower
        assign beats[other] = score[entry] < score[other];
      end else if (other > entry) begin : g_higher
        assign beats[other] = !(score[other] < score[entry]);
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign wins[entry] = &beats;
  end

endmodule
