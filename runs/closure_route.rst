============================================
Run 13: the frozen RTL at the locked outline
============================================

Run 13 rebuilt the block from synthesis: the frozen RTL (7c81edc) with the
register-name setting, the outline of 228.852 x 226.800 um, the new mesh and
ground join, one site of placement padding and heavier global-route
reductions on M2 to M4. Stages up to global routing ran on 8 threads, the
detailed router on 14 (``ROUTE_THREADS``). The flow's scripts are those of
the commit that this record lands with.

Floorplan and grid
==================

pdngen stopped twice before the grid was built. Ending the fence itself two
rows below the core edge left the region's top rails without a strap in the
channel between the coarse-row columns::

    [WARNING PDN-0178] Remaining channel (193.4280, 223.5510) - (207.9000, 224.6490) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The fence stays on the core edge and its top two rows are removed instead,
so the region's top rail is a ground rail 0.54 um below the edge, where the
region's M5 straps reach it. The first mesh, 2 um straps 2.8 um apart at a
quarter of the bump pitch, broke pdngen's pitch rule (PDN-0175, pitch at
least 9.6 um), and the next, 0.8 um apart, the deck's 1 um spacing for wide
edges (M8.S.8, M9.S.8, found in the grid drop record). The mesh that was
built has 2 um straps 1 um apart every 7.5 um, the region's M7 joins every
7.5 um, and a ground bump at the fence's centre (runs/grid_drop.rst). The
ground join added 7 M9 bridges over the fence's south edge and 18 M8 bridges
over its west edge.

Placement and tree
==================

========================  ===============  ===============
figure                    run 12           run 13
========================  ===============  ===============
cells at synthesis        76,407           75,567
placed utilization        48.4%            50.0%
zones (placed)            50.6, 49.1,      50.5, 49.3,
                          52.5, 33.8%      59.3, 34.4%
setup after the tree      -60.4 ps         -96.8 ps
setup after repair        +0.2 ps          -4.9 ps
hold buffers at the tree  5,407            7,070
tree skew, SS (estimate)  80.0 ps          105.0 ps
global-route overflow     0                0
pin access                about 13 min     350 s
========================  ===============  ===============

The padding spread the cells (placed zones up to 59.3% in the south part of
the east column), which cost setup after the tree and hold buffers. With one
site of padding in the post-tree legalization as well, the legalizer failed
on 256 cells in the north band's line-buffer channels::

    [INFO DPL-0034] Detailed placement failed on the following 256 instances:
    [ERROR DPL-0036] Detailed placement failed.

Later legalizations therefore pad by ``LEGALIZE_PAD_IN_SITES`` (0), and the
tree step passed. Global routing ended without overflow (M2 49.7%, M3 56.3%
of their reduced capacity) at -11.3 ps of setup on two endpoints and no hold
miss.

Detailed routing
================

==========  ===========  ==========
iteration   violations   run 12
==========  ===========  ==========
0           18,758       26,101
1           2,031        not run
2           1,116        not run
3           37           not run
4 and on    6, then 4    not run
==========  ===========  ==========

Iteration 0 took 26 minutes on 14 threads (31 GB peak), the first three
together 85 minutes. The last four violations are M4 spacings at the lowest
data pin of each coarse-row SRAM that sits on top of another: the macros of
each column abut, and the upper macro's pin lies 0.58 um above the shared
edge::

    violation type: Metal Spacing
      srcs: inst:u_consistency/g_coarse\[5\].u_ram/u_macro net:u_consistency/g_coarse\[4\].u_ram/macro_data\[0\]
      bbox = (209.9520, 140.6400) - (209.9760, 140.6880) on Layer M4

The router kept them through all its later iterations. They need a gap
between the stacked coarse-row macros in the floorplan, which this run did
not have.

Routed ECO
==========

The fill stage first extracts the routed wires (OpenRCX, one model for both
corners) and reports them. On run 12's routed database the same extraction
gave exactly the sign-off's figures (setup -26.2 ps, TNS -0.105 ns, hold
-2.1 ps, 19 slew pins). On run 13::

    [INFO FLW-0971] routed: setup WNS -39.8 ps, TNS -0.332 ns, hold WNS -7.7 ps, 56 slew and 0 capacitance violations

The repair then met setup (+5.1 ps after 65 resized cells), buffered 22 slew
nets and added 312 hold buffers, and 473 nets lost their wires for routing
again. The detailed route of those nets counted 1,031,148 violations halfway
through its first iteration and was stopped after 14 minutes. The cause was
found later (runs/eco_route.rst): the stage's extraction had dropped the
router's patches from the database. The stage now stops after the extraction
(``SKIP_ROUTE_ECO`` = 1), and run 13's final database is the route as the
router left it.

Sign-off
========

The whole sign-off ran on run 13's final database with 13 jobs (cores 0 to
12) in 44 minutes, beside the power-cycle proof and the own layout checks::

    SIGNOFF FAIL mvpp-final (not signed off): 20 passed; failed: rtl; open: routing, ir, drc, lvs, slack, clocks, electrical

The rtl check passed every item and failed only on the open-item row written
before the run, which has been removed.

==================  ============================  ============================
check               run 12                        run 13
==================  ============================  ============================
setup (SS)          -26.2 ps, 12 endpoints        -39.8 ps, 27 endpoints
hold (FF)           -2.1 ps, 24 endpoints         -7.7 ps, 19 endpoints
data slew (SS)      19 pins, 0.3385 ns            56 pins, 0.3392 ns
clock slew (TT)     5 pins, 65.4 ps               34 pins, 106.1 ps
router violations   26,101 (one iteration)        4
drop VDD            4.89%                         2.29%
drop VDD_SW         4.50%                         1.84%
drop VSS            1,345%                        3.13%
rtl                 599 registers differ          pass
power               169.9 mW                      173.3 mW
==================  ============================  ============================

The sign-off's routing check counts rules that the router seemed to leave
alone. They are the router's own minimum-area and enclosure patches, which
the fill stage's extraction had dropped (runs/eco_route.rst): minimum area (M2 20,861, M3 940, M4 1,363) and corner spacing (M2 434, M3
4,406, M4 1,792). DRC fails on V1 enclosure by M2 (36,501) and M2 and M3
corner spacing in the 106 windows it ran, and LVS and DRC both find 11
shapes of the database missing from the GDS, on M2 at x 200.634 and 170.436
um. The worst ground drop sits at ``u_egress/delaybuf_8_vclk``, beside the
fence's south-west corner, where the region's ground current joins the
always-on grid.

The project's own checks on the same database: utilization 54.6% (zones
55.5, 54.7, 63.5 and 35.6%), SLVT 0%, region supply and clamps pass, scan
shift through all eight chains of the final netlist passes with the test
protocol kept, and the power-cycle proof passes (nothing unknown past the
clamps, every output as the model gives it). The clock-tree script with the
sign-off's parasitics was not run in this pass. ``make handoff`` built every
view from this database, and all its checks passed.
