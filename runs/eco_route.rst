======================================================
Runs 14 to 17: the router's patches and the routed ECO
======================================================

Runs 14 to 17 start from run 13's routed database (``5_2_route.odb``, flow
and RTL as in run 13) and differ only in the fill stage, where the routed
ECO of ``flow/eco.tcl`` runs ahead of the fillers. The detailed router ran
on 14 threads, everything else on one to eight.

Cause of the routing and DRC counts
===================================

Run 13's sign-off counted minimum-area markers by the ten thousand (M2
20,861) and 36,501 V1 enclosures by M2, which the router had not reported.
The router writes its minimum-area and enclosure fixes as patches on the
nets' wires. The DEF of run 13's routed database holds 150,600 ``RECT``
statements, and the DEF of its final database 116, none of them in the nets.
The ECO stage ran ``extract_parasitics`` on the database that the flow then
wrote, and the sign-off's routing section states that the extraction drops
the router's patches. Run 13's final database had therefore lost every patch,
and the routed ECO's own detailed route, which starts from that database,
counted over a million violations.

The extraction now runs in a session of its own on a saved copy
(``flow/eco_extract.tcl``), and the flow session reads the SPEF back. The
database that the fill stage writes keeps its patches.

Run 14: the ECO with its patches
================================

With the patches kept, the same repair as in run 13 (65 cells resized, 32
slew buffers on 22 nets, 312 hold buffers at a 5 ps margin, 473 nets
rerouted) routed to 1,996 violations after the router's first iteration,
against over a million before. The run was stopped during the second
iteration, after 40 minutes, to add the split of long clock leaves.

Run 15: long clock leaves, 8 ps hold margin
===========================================

Run 13's 34 clock pins over the TT limit sit on ten leaf nets of the
egress stage clocks, each a BUFx12 driving 8 to 14 registers spread over up
to 70 x 40 um, for example::

    clknet_2_1_0_u_egress/stage_clk[4]  x 122.6 to 194.0 um, y 90.0 to 125.4 um  106.1 ps at TT

``flow/clock_split.tcl`` splits each leaf net that has a sink over 55 ps at
the slow corner at the widest gaps between its sinks, until every part spans
at most 30 um, moves the leaf buffer to its own part and gives every other
part a copy of the buffer on the same input net, so the tree keeps its
depth::

    [INFO FLW-0973] Clock leaves: 10 over 55 ps, 20 leaf buffers added.

With the hold margin raised to 8 ps the repair found 1,088 endpoints and
added 1,062 hold buffers, so 4,158 nets were routed again. The router's first
iteration ended at 9,604 violations (27 minutes), its second at 747, and in
the third it stopped::

    [ERROR DRT-1231] Pin u_ml_bwd/u_ram1/write_data_q\[214\]$_DFF_P_/D does not have access point

The register is not one of the changed cells. The router picks pin access
for cells that abut in a row together, so a new neighbour changes the access
of a cell whose net keeps its old wire. The run ended after 66 minutes with
no database.

Run 16: run 13's route with its patches
=======================================

Run 16 is run 13's routed database taken through the fill stage with
``SKIP_ROUTE_ECO`` = 1 and the extraction in its own session, then through
the final report and GDS. Its final DEF holds the 150,600 ``RECT`` patches
of the routed one, and the fill stage's figures equal run 13's (setup
-39.8 ps, TNS -0.332 ns, hold -7.7 ps, 56 slew pins). The build folder was
lost with the machine before the sign-off ran on it, so run 16 has no
sign-off figures.

Run 17: the ECO with the router's retry
=======================================

Run 17 repeated run 15 at a 5 ps hold margin, with two changes in
``flow/eco.tcl``: the nets of every cell that abuts a changed cell in its
row lose their wires as well (``FLW-0974``, 3,137 nets), and a
``DRT-1231`` stop destroys the named pin's nets and routes again. The repair
added 351 hold buffers and the clock split 20 leaf buffers, and 5,479 nets
were routed again. The router's first iteration ended at 9,756 violations;
the machine was shut down during its second, so the run has no result and
the retry was never exercised.

None of runs 14, 15 or 17 reached a routed database. On run 18's route,
whose misses were small (setup -4.4 ps, hold -1.2 ps, 2 slew pins), the same
stage touched 556 nets and routed them clean in 29.6 minutes
(runs/closure_margins.rst), so the ECO is on in the flow again. The
``DRT-1231`` retry has still never run.
