module mvpp_median_argmin #(
  parameter int COUNT = 3
) (
  input  logic [18:0]      score [COUNT],
  output logic [COUNT-1:0] wins
);

  // below[entry][other] for other < entry, one comparison per pair
  logic [COUNT-1:0] below [COUNT];

  for (genvar entry = 0; entry < COUNT; entry++) begin : g_entry
    for (genvar other = 0; other < entry; other++) begin : g_lower
      mvpp_median_less #(
        .WIDTH(19)
      ) u_less (
        .first (score[entry]),
        .second(score[other]),
        .less  (below[entry][other])
      );
    end
  end

  // entry k wins when it is below every lower entry and no higher entry is below it
  for (genvar entry = 0; entry < COUNT; entry++) begin : g_wins
    logic [COUNT-1:0] beats;

    for (genvar other = 0; other < COUNT; other++) begin : g_other
      if (other < entry) begin : g_lower
        assign beats[other] = below[entry][other];
      end else if (other > entry) begin : g_higher
        assign beats[other] = !below[other][entry];
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign wins[entry] = &beats;
  end

endmodule
