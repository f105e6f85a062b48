=====================================================
Run 18: the grid, macro gap, leaf split and margins
=====================================================

Run 18 rebuilt the block from synthesis with the frozen RTL (7c81edc) and the
flow of the commit that this record lands with. Against run 13 it changes
five things, each at the cause that run 13's sign-off showed:

============================  ==========================================  ===========================
change                        cause in run 13                             where
============================  ==========================================  ===========================
always-on M7 pair 6.4 um      VSS 3.13% beside the fence's south-west     ``flow/pdn.tcl``
west of the fence             corner, 15 to 20 um of M6 from an M7 join   (runs/grid_drop.rst)
coarse-row SRAMs 1.152 um     4 router violations (M4 spacing) at the     ``flow/macros.tcl``
apart in each column          lowest data pin of each stacked macro
long clock leaves split       34 register clock pins over 60 ps at TT     ``flow/clock_split.tcl``,
after the tree                on egress leaves spanning up to 70 x 40 um  ``flow/cts_repair.tcl``
slew margin 10%               56 data pins up to 0.3392 ns against        ``SLEW_MARGIN``
                              0.32 ns
repair margins after global   setup -11.3 ps at global route became       ``flow/route_setup.tcl``
route: 25 ps setup, 10 ps     -39.8 ps routed; hold lost at least
hold                          12.7 ps
============================  ==========================================  ===========================

The fill stage keeps the router's patches (runs/eco_route.rst), and the
routed ECO stays off. Stages up to global routing ran on 8 threads, the
detailed router on 14.

Floorplan and placement
=======================

pdngen built the grid without a warning of its own class. The new pair stands
at x = 167.5 to 168.0 um (VSS) and 168.6 to 169.1 um (VDD) over the whole
core height, and the coarse-row macros of each column stand at y = 96.336,
139.488 and 182.640 um. Every check of the placed database passed
(``make early placed flow-check scan-shift`` on its 3_place.odb)::

    PASS utilization                  49.7% of 23396 um2 free of macros (plan 53%), cells 11632 um2, core 224.53 x 222.48 um
    PASS zone east_south              57.0% (2672 of 4690 um2, x 174.7-226.7 y 2.2-92.3)
    PASS coarse-row columns           6 macros, 6 in the fence, 6 facing a 18.54 um channel
    scan_shift: PASS 8 chains, 13303 flops, 64 bits through each, test protocol kept

Tree and global route
=====================

The split found 16 leaf nets and added 23 leaf buffers::

    [INFO FLW-0973] Clock leaves: 16 over 55 ps or the span limit, 23 leaf buffers added.

The repair after the tree met setup (330 endpoints repaired, 81 buffers, 240
cells resized, final slack +0.09 ps against -4.9 ps in run 13) and added
7,012 hold buffers (run 13: 7,070). Global routing ended without overflow (M2
49.0%, M3 54.9% of their reduced capacity). Its repair found 759 endpoints
within the 25 ps setup margin and left two of them inside it (RSZ-0062,
240 buffers, 1,661 cells resized, 23 cloned), then 2,567 endpoints within the
10 ps hold margin (RSZ-0064, 0.4% more area). The repair took 27 minutes, and
the legalization after it moved cells by up to 45.4 um (2% more wire length).

A second variant with a 15 ps hold margin found 6,602 hold endpoints and had
added 0.9% of area after 40 minutes of hold repair without ending; it was
stopped, and the 10 ps margin is the flow's value. A repeat of run 13 started
beside run 18 as a fallback was stopped at the tree once run 18's global
route had passed.

Detailed routing
================

==========  ===========  ==========  =========
iteration   violations   run 13      minutes
==========  ===========  ==========  =========
0           19,291       18,758      14.5
1           1,991        2,031       17.0
2           1,278        1,116       7.2
3           50           37          3.5
4 to 6      3, 3, 0      6, then 4   1.2
==========  ===========  ==========  =========

The route converged to no violation in 43.6 minutes on 14 threads (33.4 GB
peak). The four M4 spacings at the stacked coarse-row macros of run 13 did
not return.

Routed ECO
==========

The fill stage's extraction of the routed database read::

    [INFO FLW-0971] routed: setup WNS -4.4 ps, TNS -0.004 ns, hold WNS -1.2 ps, 2 slew and 0 capacitance violations

against -39.8 ps, -7.7 ps and 56 slew pins in run 13. The routed ECO of
``flow/eco.tcl`` (runs/eco_route.rst) then ran as a variant on the saved
route. Its repair buffered 10 nets for slew (13 buffers), resized one cell
for setup and added 31 hold buffers for 28 endpoints at its 5 ps margin. The
clock split found one leaf over 55 ps that it could not divide further. The
wires of 556 nets came off, 285 of them nets of cells that abut a changed
cell::

    [INFO FLW-0974] ECO round 1: 285 nets of abutting cells added.
    [INFO FLW-0972] ECO round 1: wires of 556 nets removed for routing again.

==========  ===========  =========
iteration   violations   minutes
==========  ===========  =========
0           1,692        12.4
1           296          12.9
2           228          2.3
3           0            2.0
==========  ===========  =========

The ECO's route ended clean after 29.6 minutes (35.7 GB peak), with no
``DRT-1231`` stop::

    [INFO FLW-0971] after ECO round 1: setup WNS 8.0 ps, TNS 0.000 ns, hold WNS 3.2 ps, 0 slew and 0 capacitance violations

The ECO is therefore on in the flow (``SKIP_ROUTE_ECO`` = 0), and the
database without it is kept as the variant ``r18base`` in the build folder.
