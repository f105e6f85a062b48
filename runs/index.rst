====
Runs
====

Every run is of the full design at the slow corner (SS, 0.63 V, 100 C) with
the flow's constraints, on 8 threads. Up to run 10, timing is read after
detailed placement with parasitics estimated from placement and ideal clocks,
so hold is before the clock tree. Runs 11 and 12 read it after the step named,
with the tree built; the routed figures of runs 12, 13, 18, 20, 21 and 22 are
the sign-off command's, from its own extraction (runs 24 and 27 too), and those of runs 14 to 17 and
19 the flow's. Stages up to global routing run on 8 threads and the detailed router
on 14 from run 13 on. Overflow is global routing's, and the DRC count is the
detailed router's. Area is the standard-cell area without taps and fill.

============  ==========  ================  ==============  ==========  ==========  =========  ==========  =========  ===========  ==================================
run           variant     stage reached     outline (um)    WNS (ps)    TNS (ns)    hold (ps)  overflow    DRC        area (um2)   commit (flow, RTL)
============  ==========  ================  ==============  ==========  ==========  =========  ==========  =========  ===========  ==================================
s1            main        synthesis         none            none        none        none       none        none       10,269       48f0a44
s2            n9          synthesis         none            none        none        none       none        none       12,013       48f0a44
1             main        global placement  222.0 x 220.1   not read    not read    not read   not routed  not run    not read     6bca1be, 48f0a44
2             main        detailed place,   222.0 x 220.1   not read    not read    not read   not routed  not run    not read     5a6ab6e, 48f0a44
                          failed
3             main        detailed place    222.0 x 220.1   -315.2      -122.4      -12.6      not routed  not run    11,311       380fe10, 48f0a44
4             main        detailed place    224.5 x 224.1   not read    not read    not read   not routed  not run    not read     see below
5             main        detailed place    224.5 x 224.1   -307.0      -23.1       -12.6      not routed  not run    11,421       see below
6             main        detailed place    224.5 x 224.1   -224.4      -7.4        -12.4      not routed  not run    11,404       0b5be48, 1835b9b
7             main        detailed place    224.5 x 224.1   -104.3      -5.6        -12.6      not routed  not run    11,424       0b5be48, 98f1509
8             main        detailed place    224.5 x 224.1   -165.9      -2.8        -12.5      not routed  not run    11,531       0b5be48, 77aab9b
9             d70         detailed place    224.5 x 224.1   -2.7        -0.003      -12.6      not routed  not run    11,430       cb98bcc at 0.70, 77aab9b
10            main        detailed place    224.5 x 224.1   0.0         0.0         -12.6      not routed  not run    11,351       aa412af, 77aab9b
rtl-timing-1  rtl-timing  detailed place    224.5 x 224.1   -307.0      -23.1       -12.6      not routed  not run    11,421       flow of f94add0, f94add0
rtl-timing-2  rtl-timing  detailed place    224.5 x 224.1   -224.4      not read    not read   not routed  not run    not read     flow of 1835b9b, 1835b9b
rtl-timing-3  rtl-timing  detailed place    224.5 x 224.1   -104.3      -5.6        -12.6      not routed  not run    11,424       flow of 98f1509, 98f1509
rtl-timing-4  rtl-timing  detailed place    224.5 x 224.1   -165.9      -2.8        -12.5      not routed  not run    11,531       flow of 77aab9b, 77aab9b
rtl-timing-5  rtl-timing  detailed place    224.5 x 224.1   -20.2       -0.06       -12.6      not routed  not run    11,532       setup repair in place.tcl, 77aab9b
11            main        clock tree,       224.5 x 224.1   -5.0        not read    -7.6       not routed  not run    not read     eeab16f with SRAMs on
                          failed                                                                                                   leaves, 77aab9b
12            main        GDS, router       224.5 x 224.1   -26.2       -0.105      -2.1       0           26,101     12,207       6211a74, 77aab9b
                          iteration 0
13            main        GDS, converged    224.5 x 222.5   -39.8       -0.333      -7.7       0           4          12,574       see record, 7c81edc
                          route
14            main        routed ECO,       224.5 x 222.5   -39.8       -0.332      -7.7       0           1,996      not read     ECO on run 13's route, 7c81edc
                          stopped                                                                                                  (patches kept)
15            main        routed ECO,       224.5 x 222.5   -39.8       -0.332      -7.7       0           747        not read     ECO with clock split,
                          failed                                                                                                   7c81edc
16            main        GDS               224.5 x 222.5   -39.8       -0.332      -7.7       0           4          12,574       run 13's route, patches
                                                                                                                                   kept, 7c81edc
17            eco         routed ECO,       224.5 x 222.5   -39.8       -0.332      -7.7       0           9,756      not read     ECO with neighbour nets and
                          stopped                                                                                                  DRT-1231 retry, 7c81edc
18h           hold15      global route,     224.5 x 222.5   not read    not read    not read   0           not run    not read     run 18 with a 15 ps hold
                          stopped                                                                                                  margin at global route
18            main        GDS, routed ECO   224.5 x 222.5   +8.0        0.0         +3.2       0           0          12,630       488c8f2, 7c81edc
19            eco2        routed ECO        224.5 x 222.5   +8.0        0.0         -6.4       0           0          not read     run 18's ECO with the far leaf
                                                                                                                                   buffer moved, flow figures
20            leafmove    GDS, routed ECO   224.5 x 222.5   +8.0        0.0         +5.1       0           0          12,631       run 18's ECO with the far leaf
                          in two rounds                                                                                            buffer moved and a second
                                                                                                                                   round, 7c81edc
21            main        GDS, routed ECO,  224.5 x 222.5   +7.5        0.0         +5.1       0           0          12,632       grid at row ends and in the
                          SIGNOFF PASS                                                                                             region, from the grid stage;
                                                                                                                                   see record, 7c81edc
22            main        GDS, routed ECO,  224.5 x 222.5   +6.4        0.0         +3.9       0           0          12,564       planned clock tree from the tree
                          SIGNOFF PASS                                                                                             step; see record, 7c81edc
22a           main        detailed route,   224.5 x 222.5   not read    not read    not read   0           604        not read     run 22 with twice-width clock
                          stopped                                                                                                  nets: 'Rect Only' on M4, M5
23a           main        global route,     224.5 x 222.5   not read    not read    not read   0           not run    not read     run 22's flow (5d11ea3) rebuilt
                          stopped                                                                                                  from synthesis, 7c81edc
23            r23         detailed route,   224.5 x 222.5   not read    not read    not read   0           0          not read     run 23a's placement, upper clock
                          ECO stopped                                                                                              nets on M6 to M7; rebuilt as
                                                                                                                                   run 24, c5577b5, 7c81edc
24            main        GDS, routed ECO,  224.5 x 222.5   +7.7        0.0         +0.7       0           366 (see   12,547       run 23's flow (c5577b5) rebuilt
                          SIGNOFF PASS,                                                                    record)                 from synthesis, 7c81edc;
                          release PASS                                                                                             release v1.2
25            r25         routed ECO,       224.5 x 222.5   not read    not read    not read   0           not run    not read     run 24's route, branches
                          failed                                                                                                   balanced again in the ECO
                                                                                                                                   (DRT-1231), 7c81edc
26a           r26         global route,     224.5 x 222.5   not read    not read    not read   0           not run    not read     run 24's tree, balanced again
                          failed                                                                                                   in the global-route step
                                                                                                                                   (EST-0104), 7c81edc
26b           r26         clock tree,       224.5 x 222.5   not read    not read    not read   0           not run    not read     balance at the end of the tree
                          stopped                                                                                                  step, pads moved ahead of a
                                                                                                                                   gate, 7c81edc
26            r26         global route,     224.5 x 222.5   not read    not read    not read   0           not run    not read     branch pads only taken off,
                          failed                                                                                                   second leaf pass; DPL-0036
                                                                                                                                   after repair, 7c81edc
27            main        GDS, routing      224.5 x 222.5   +7.6        0.0         +0.7       0           0          12,547       run 24's routed database
                          cleanup,                                                                                                 through the routing cleanup
                          SIGNOFF PASS,                                                                                            stage, 7c81edc;
                          release PASS                                                                                             release v1.3
28            r28         routed ECO,       224.5 x 222.5   +7.0 (ECO)  0.0 (ECO)   +3.8       0           1,231      not read     run 25's balance with the
                          stopped                                                   (ECO)                                          route's retries; spread 56.5
                                                                                                                                   ps, 7c81edc
29            main        GDS, sign-off     224.5 x 222.5   +15.0       0.0 (ECO)   -0.5       0           0          not read     clean checkout of 0c1a465;
                          FAIL (hold                        (ECO)                                                                  see record
                          -0.46 ps)
36            main        GDS, sign-off     224.5 x 222.5   +5.5        0.0         +3.3       0           0          12,283       clean checkout of 91a9b67: RTL
                          PASS, own checks                                                                                         fb4674d (reset faults mended),
                          PASS, release                                                                                            SRAM derates from the kit's
                                                                                                                                   ratios; release 1.5; see
                                                                                                                                   release_1_5.rst
d1            base        clock tree        224.5 x 222.5   not read    not read    not read   not routed  not run    not read     the new RTL to the tree step,
                          (probe)                                                                                                  SRAM paths read at three sets of
                                                                                                                                   derates; see release_1_5.rst
35            main        GDS, sign-off     224.5 x 222.5   +10.2       0.0         +5.0       0           0          12,096       clean checkout of 9e0120b: dont-use
                          PASS, own checks                                                                                         cells first in every resizing step;
                          PASS (Vt check                                                                                           release v1.4; see dont_use.rst
                          at 2f4a75a),
                          release PASS
34            main        GDS, sign-off     224.5 x 222.5   +10.9       0.0         +4.0       0           0          12,110       clean checkout of 46ee19a, run 33
                          PASS, own checks                                                                                         repeated figure for figure; see
                          PASS                                                                                                     dont_use.rst
v1            v1          clock tree        224.5 x 222.5   not read    not read    not read   not routed  not run    not read     run 34's placement inputs with the
                          (probe)                                                                                                  dont-use fix: 0 data-path SLVT
33            main        GDS, sign-off     224.5 x 222.5   +10.9       0.0         +4.0       0           0          12,110       clean checkout of 1cd3bb5; release
                          PASS, own checks                                                                                         PASS; database lost with its
                                                                                                                                   machine; see clock_power.rst
                          PASS, release
32            main        routing           224.5 x 222.5   +10.8       0.0 (ECO)   +1.3       0           221 (ECO)  not read     clean checkout of 0ad195f to
                          cleanup,                          (ECO)                   (ECO)                                          detailed route; ECO on 3743ed0;
                          stopped                                                                                                  see clock_power.rst
31            main        global route,     224.5 x 222.5   not read    not read    not read   not read    not run    not read     clean checkout of a78c421, stopped
                          stopped                                                                                                  once probe e1 showed its ECO rule
                                                                                                                                   widened the spread
30            main        GDS, sign-off     224.5 x 222.5   +6.0        0.0         +4.1       0           0          not read     clean checkout of 0257536: ICGx5
                          PASS; own                                                                                                clones, BUFx12 taps, 12 ps window;
                          clock check                                                                                              see clock_power.rst
                          FAIL (2
                          SRAMs)
29a           main        global route,     224.5 x 222.5   +0.2        not read    not read   not         not run    not read     clean checkout of 24eb52e:
                          stopped                           (tree)                             converged                           clones, split taps, SLVT
                                                                                                                                   tree; see record
p12           c1          clock tree        224.5 x 222.5   +0.1        not read    not read   not routed  not run    not read     gate clones at the leaves on
                          (probe)                           (tree)                                                                 run 24's placement
p13           c2          clock tree        224.5 x 222.5   +0.7        not read    not read   not routed  not run    not read     p12 with taps split at six
                          (probe)                           (tree)                                                                 loads
p14           c3          clock tree,       224.5 x 222.5   not read    not read    not read   not routed  not run    not read     p13 with copies of the
                          stopped                                                                                                  level-0 and level-1 nodes
p15           s1          clock tree        224.5 x 222.5   +0.2        not read    not read   not routed  not run    not read     p14 with SLVT clock cells,
                          (probe)                           (tree)                                                                 new synthesis
g1            g1          global route,     224.5 x 222.5   not read    not read    not read   not         not run    not read     global route alone on run
                          stopped                                                              converged                           29a's tree step
g2            g2          global route      224.5 x 222.5   not read    not read    not read   0           not run    not read     g1 with the level-2 nets at
                          (probe)                                                                                                  the layers' own spacing
e1            e1          routed ECO        224.5 x 222.5   +6.0        0.0 (ECO)   +4.9       0           0          not read     run 30's route, SRAM clock cells
                          (probe)                           (ECO)                   (ECO)                                          moved up in the routed balance;
                                                                                                                                   spread 50.2 ps
m1            m1          clock tree        224.5 x 222.5   not read    not read    not read   not routed  not run    not read     p20 with the region's SRAM clones
                          (probe)                                                                                                  fed from level 1
p16           k0          clock tree        224.5 x 222.5   +0.2        not read    not read   not routed  not run    not read     run 29's tree step again on a new
                          (probe)                           (tree)                                                                 placement, see record
p17           k5          clock tree        224.5 x 222.5   +0.1        not read    not read   not routed  not run    not read     p16 with ICGx5 clones
                          (probe)                           (tree)
p18           kw          clock tree        224.5 x 222.5   +0.6        not read    not read   not routed  not run    not read     p16 with a 12 ps balance window
                          (probe)                           (tree)
p19           k5w         clock tree        224.5 x 222.5   +0.9        not read    not read   not routed  not run    not read     p17 and p18
                          (probe)                           (tree)
p20           t1          clock tree        224.5 x 222.5   +1.0        not read    not read   not routed  not run    not read     p19 with BUFx12 taps, kept
                          (probe)                           (tree)
p22           t3          clock tree        224.5 x 222.5   +0.2        not read    not read   not routed  not run    not read     p20 with a 16 ps window
                          (probe)                           (tree)
p23           t4          clock tree        224.5 x 222.5   +0.0        not read    not read   not routed  not run    not read     p20 with taps of eight loads
                          (probe)                           (tree)
p21           t2          clock tree,       224.5 x 222.5   not read    not read    not read   not routed  not run    not read     p20 with taps of ten loads
                          failed                                                                                                   (DPL-0036)
p11           p11         clock tree,       224.5 x 222.5   not read    not read    not read   not routed  not run    not read     taps at H-tree level 2 on run
                          failed                                                                                                   24's placement (DPL-0036)
p10           r23         clock tree        224.5 x 222.5   not read    not read    not read   not routed  not run    not read     gate lift 1 on run 22's
                          (probe)                                                                                                  placement, see record
p1 to p9      plan        clock tree        224.5 x 222.5   not read    not read    not read   not routed  not run    not read     tree probes on run 21's
                          (probes)                                                                                                 placement, see record
ctsA          ctsA        clock tree        224.5 x 224.1   -83.7       not read    not read   not routed  not run    not read     probe on run 12
ctsB          ctsB        clock tree        224.5 x 224.1   -95.7       not read    not read   not routed  not run    not read     probe on run 12
ctsC          ctsC        clock tree,       224.5 x 222.5   -6.6        not read    -137.4     not routed  not run    not read     BUFx24 tree, probe on run 21
                          failed
ctsD          ctsD        clock tree        224.5 x 222.5   +0.1        0.0         +5.0       not routed  not run    not read     -balance_levels, probe on
                                                                                                                                   run 21, equal to run 21
names         names       synthesis         none            none        none        none       none        none       10,412       77aab9b with
                                                                                                                                   --no-implicit-memories
============  ==========  ================  ==============  ==========  ==========  =========  ==========  =========  ===========  ==================================

Records:

- ``synthesis.rst``: runs s1 and s2, the cell count by unit and the choice of
  five median candidates.
- ``scan_stitch_clamp.rst``: run 1, chain 6 and the clamp.
- ``fence_legalization.rst``: run 2, cells left in the fence.
- ``first_placement.rst``: run 3, zones, the damaged crossing exceptions, the
  test controls and the paths passed on for RTL changes.
- ``outline.rst``: the outline derived from run 3.
- ``grid_rail.rst``: run 5, the region's ground cut off at the fence edge.
- ``outline_placement.rst``: runs 6 to 8, every check passing at the new
  outline, the zone table, timing and the time of each step.
- ``placement_density.rst``: runs 9 and 10, the target density of 0.70.
- ``checks.rst``: the floorplan, region and scan-swap checks on bad inputs.
- ``clock_tree.rst``: runs 11 and 12 to global routing, the SRAMs' clock and
  the hold buffers.
- ``first_route.rst``: run 12's detailed routing, GDS and the first whole
  sign-off run.
- ``register_names.rst``: variant ``names`` and the RTL comparison.
- ``clock_clusters.rst``: probes ctsA and ctsB on run 12's placement, larger
  sink clusters for a shallower tree, and ctsC and ctsD on run 21's, a larger
  tree buffer and level balancing; all rejected.
- ``scan_protocol.rst``: the test protocol of ``scan_en`` and ``scan_mode``
  asserted in the scan shift simulation, on run 12's placed netlist.
- ``grid_drop.rst``: run 12's drop split by layer, and the mesh variants on
  placed databases; run 18's ground drop by layer and the strap cases that
  led to run 21's grid.
- ``handoff.rst``: the hand-off views and their checks on the final
  database.
- ``closure_route.rst``: run 13 from synthesis to GDS, its converged route and
  its whole sign-off run.
- ``closure_margins.rst``: run 18 from synthesis to GDS with the grid,
  macro-gap, leaf-split and margin fixes, its routed ECO and its whole
  sign-off run, with the worst paths in ``run18_worst_paths.txt``; runs 19
  and 20, the far leaf buffer moved in the ECO.
- ``closure_grid.rst``: run 21, the grid at row ends beside the SRAMs and in
  the region, rebuilt from the grid stage to GDS, its whole sign-off run
  (SIGNOFF PASS), own checks and release run, with the picture
  ``routed_layout.png`` and the worst paths in ``run21_worst_paths.txt``.
- ``clock_plan.rst``: run 22, the clock tree built from a plan in place of
  the tree builder's, with the probes p1 to p9 that shaped it, its routed
  balance, its whole sign-off run and its clock-tree figures; run 22a, its
  first detailed route with twice-width clock nets, stopped.
- ``clock_layers.rst``: run 23a, run 22's flow rebuilt from synthesis to
  global routing with run 22's figures; probe p10, clock gates one level
  higher (later leaves, not kept); run 23, the planned tree's upper nets on
  M6 and M7 (latest register 44.6 ps earlier at global routing) and pads
  ahead of early SRAMs, routed to 0 violations; its ECO was stopped with the
  machine, and run 24 built it again.
- ``clock_balance.rst``: run 24, run 23's flow rebuilt from synthesis to GDS
  with run 23's figures, its sign-off and release run (SIGNOFF PASS),
  picture and worst paths (``run24_worst_paths.txt``); where its tree's latest arrival
  comes from (``make clock-paths``); run 25, the branches balanced again in
  the routed ECO (target 356.0 ps against 395.9 ps in late arrivals), whose
  ECO route failed on DRT-1231; run 28, the same balance routed with the
  route's retries (registers at 302.5 to 359.0 ps on the ECO's extraction,
  spread 56.5 ps), stopped before sign-off.
- ``clock_grt_balance.rst``: runs 26a, 26b and 26, the planned tree balanced
  again on a global route ahead of the repair (the latest leaf 4 ps earlier,
  the leaves' spread 31.6 ps; failed in the global-route step's
  legalization), and probe p11, taps at H-tree level 2.
- ``route_clean.rst``: run 27, run 24's routed database through the routing
  cleanup stage (the router's 366 violations after the ECO down to 0), its
  whole sign-off run, own checks and hand-off views; the cause of run 26's
  legalization failure and its guard.
- ``clock_gate_leaves.rst``: probes p12 to p15, clock gates cloned at the
  leaves, taps split by load, node copies (left off) and SLVT clock cells;
  run 29a, the first clean checkout, stopped in a global route that did not
  converge, and probes g1 and g2 that found the cause; run 29, the release
  1.4 build from a clean checkout; ``make signoff`` running each own check
  when one fails.
- ``clock_power.rst``: probes p16 to p23, where the tree's clock power goes
  and the three changes that cut it (ICGx5 clones, BUFx12 taps, a 12 ps
  balance window); the routed ECO's hold top-up; run 30, the second clean
  checkout of release 1.4, and its SRAM clock miss; probes e1 and m1 and
  run 32, which fix it; run 33, a release 1.4 build, with its stage times,
  sign-off, own checks, release run and worst paths
  (``run33_worst_paths.txt``).
- ``dont_use.rst``: run 34, run 33 repeated; probe v1, where the data-path
  SLVT cells came from and the fix; run 35, the release 1.4 build, with its
  stage times, sign-off, own checks, release run and worst paths
  (``run35_worst_paths.txt``).
- ``release_1_5.rst``: the two reset faults of release 1.4 and their runs in
  the testbench; probe d1, the SRAM paths under the kit's corner ratios;
  run 36, the release 1.5 build, with its stage times, sign-off, SRAM path
  slacks, own checks and worst paths (``run36_worst_paths.txt``).
- ``eco_route.rst``: runs 14 to 17, the router's patches that the fill
  stage's extraction dropped, and the routed ECO's detailed routes.
- ``rtl_timing.rst``: runs rtl-timing-1 to rtl-timing-5, the RTL changes that the placed
  timing called for, and the setup repair ahead of legalization. Variant
  ``rtl-timing`` ran on 4 threads (cores 11 to 14) beside variant ``main``. The
  pictures ``placed_layout.png`` and ``placed_density.png`` are of run 10.

Run 4 placed the new outline with the RTL of run 3 and was overwritten by
run 5 before it was checked. Its only figure is the wall time of the whole
flow to a placed database, 27.5 minutes with other work on the same cores.
Run 6 took 23.8 minutes, and run 10, with the setup repair and beside other
runs on the machine, 28.9 minutes. The pictures are written by ``scripts/density_picture.tcl``
(``make flow-picture``).

Run 3's timing was read with the constraints as corrected after it (see its
record), since the flow's own copy had lost the crossing exceptions' ends.
Runs 4 and 5 used the flow of 0b5be48 without its fence-rail rule (9bd2b61),
with the RTL of 48f0a44 and f94add0.

Releases
========

- Version 1.5 (tag ``v1.5``): run 36, a clean checkout of 91a9b67 (RTL fb4674d) built by
  ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in 231
  minutes, ``release_1_5.rst``. The RTL mends two faults at reset: a
  one-cycle ``rst_n`` no longer leaves a stray output word, and the
  acknowledges no longer report a safe power-down after ``pm_rst_n`` while
  the clamps are open. The SRAMs are timed with derates from the kit's
  corner ratios (late 1.64, early 0.66, setup 2.11, hold 1.16). Its
  sign-off run gave SIGNOFF PASS with 27 checks (setup +5.5 ps, hold +3.3
  ps, ``power_mw`` 169.75 mW, ``clock_power_mw`` 18.58 mW); every own check
  passed, the power-cycle proof once its reference bench was corrected
  (3513761). Its release run (29 checks, the lock and the record compared)
  gave SIGNOFF PASS.
- Version 1.4 (tag ``v1.4``): run 35, a clean checkout of 9e0120b built
  by ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder in
  149 minutes, ``dont_use.rst``. Its whole sign-off run (28 checks, the
  record written) and its release run (29 checks, the record compared) each
  gave SIGNOFF PASS. Every own check passed on its database with the Vt
  check as corrected in 2f4a75a; as that ``make signoff`` ran it, the check
  failed on SLVT fill and decap cells. The clock tree met its insertion
  budget (288.6 ps against 336.7 ps at SS) and its skew budget (33.2 ps),
  and every SRAM its clock bound; ``power_mw`` 167.59 mW and
  ``clock_power_mw`` 16.76 mW (version 1.3's clean build: 171.4 and 19.4
  mW); every SLVT cell on the clock network. The way there: the eighth
  attempt at the insertion budget, clock gates cloned at the leaves, taps
  split by load and SLVT clock cells (probes p12 to p15, run 29a, and run
  29, whose sign-off run failed one hold endpoint by 0.46 ps,
  ``clock_gate_leaves.rst``); ICGx5 clones, BUFx12 taps and a 12 ps balance
  window for clock power (probes p16 to p23); run 30, signed off but two
  SRAMs behind the registers' mean at FF; the region's SRAM clones fed from
  H-tree level 1 (probes e1 and m1); run 31, stopped; run 32, which stopped
  in its routed ECO on a net-name clash (fixed by 3743ed0); the ECO's second
  round while hold is under its margin (1cd3bb5); run 33, signed off and
  released on its own database, which was lost with its machine; run 34,
  which repeated it, and probe v1, which traced about 190 data-path SLVT
  cells to the dont-use marking (9e0120b).
- Version 1.3 (tag ``v1.3``): run 27, run 24's routed database (built by the
  flow of c5577b5) through the routing cleanup stage, ``route_clean.rst``.
  Its whole sign-off run and its release run (13 cores, 29 minutes) each gave
  SIGNOFF PASS with 29 checks, the record of the main figures among them.
  The clock tree met its skew budget (36.3 ps against 50.5 ps at SS) and
  every SRAM's clock bound, and missed its insertion budget (384.2 ps
  against 336.7 ps) after seven attempts: runs 22 to 26 and 28, recorded in
  ``clock_plan.rst``, ``clock_layers.rst``, ``clock_balance.rst`` and
  ``clock_grt_balance.rst``.
- Version 1.2 (tag ``v1.2``): run 24, built from synthesis by the flow of
  c5577b5, ``clock_balance.rst``; its routed ECO had left 366 violations in
  the router's own count (``route_clean.rst``).
- Version 1.1 (tag ``v1.1``): run 21, ``closure_grid.rst``.
- Version 1.0 (tag ``v1.0``): a hand-off of run 18, which was not signed off,
  ``closure_margins.rst``.
