==================================
Placement run 9: target density
==================================

Run 9 repeated the placement of run 8's netlist (RTL 77aab9b) from its pin
placement onwards, as variant ``d70``, with a target density of 0.70 instead
of 0.62. The setup repair that ``place.tcl`` runs before legalization had
landed in the meantime (cb98bcc), so the comparison is with run ``lead-5``,
which placed the same RTL with that repair at 0.62.

At 0.62 the global placer spreads every unit to 62% of its local area, and
the wide cones between the line buffers, the median and the smoothing were
drawn out across the central band and the channels (run 8's divider path
crossed 90 um). At 0.70 they stay closer together, and the repair has less
wire to fight::

    setup WNS -2.7 ps, TNS -2.7 ps at slow, hold WNS -12.6 ps at fast
    failing setup endpoints: 1 u_consistency 1

====================  ===============  ===============  ===============
                      run 8            run lead-5       run 9
====================  ===============  ===============  ===============
target density        0.62             0.62             0.70
setup repair          no               yes              yes
setup WNS             -165.9 ps        -20.2 ps         -2.7 ps
setup TNS             -2.8 ns          -0.06 ns         -0.003 ns
failing endpoints     55               not read         1
hold WNS (fast)       -12.5 ps         -12.6 ps         -12.6 ps
cell area             11,531 um2       11,532 um2       11,430 um2
zone west             49.9%            not read         50.7%
zone middle           49.4%            not read         52.4%
zone east, south      56.9%            not read         48.4%
zone region           33.8%            not read         33.8%
====================  ===============  ===============  ===============

The floorplan and region checks passed on run 9. The density is now 0.70 in
the flow's configuration. This rests on one placement of one netlist, and
the next full run of ``main`` (run 10) is its confirmation. Global placement
took 9.2 minutes and detailed placement 5.1 minutes, of which the repair was
2 minutes, while other runs shared the machine.
