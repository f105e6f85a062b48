=======================================================
Runs 24 and 25: run 23 rebuilt, branches balanced again
=======================================================

The machine that held run 23's databases was replaced, so run 23's flow
(c5577b5) was built again from committed files (run 24). A reading of its
globally routed tree showed where the latest register's arrival comes from,
and run 25 changed the routed ECO's balance accordingly. Both runs are at SS,
8 threads up to global routing and 14 for the detailed router and the ECO's
routes, as in the committed flow.

Run 24: run 23's flow rebuilt from synthesis
============================================

``make flow-final`` of c5577b5, variant ``main``, from synthesis of the
frozen RTL (7c81edc). Synthesis to the tree step took 24 minutes, global
routing 56.0 minutes (3.5 GB peak) and detailed routing 47.0 minutes
(17.2 GB peak). Every figure that run 23 had printed came out the same:

========================================  ==============================
figure                                    runs 23 and 24
========================================  ==============================
tree step, before the balance (estimate)  309.9 to 444.1 ps
tree step, balanced (estimate)            413.9 to 445.4 ps, 910 pads
global route                              0 overflow, 830,703 um,
                                          2,449 hold buffers
clock script at global routing (SS)       344.1 to 407.9 ps, skew 63.8,
                                          SRAMs 26.6 to 82.2 ps ahead
detailed route, violations by iteration   19,618, 2,148, 1,341, 34, 2,
                                          2, 0
routed extraction before the ECO          setup +1.0 ps, hold -1.0 ps,
                                          4 slew violations
========================================  ==============================

So the committed flow rebuilds its results exactly at these thread counts.

Run 24's routed ECO (the committed flow's, two rounds, beside run 25 on the
same cores for its first 70 minutes) printed:

- on the routed extraction before repair: setup WNS +1.0 ps, hold -1.0 ps,
  4 slew violations;
- round 1: leaves 336.3 to 410.3 ps (late arrivals at SS), target 395.9 ps,
  584 leaf pads added; the six coarse-row SRAMs 92.4 to 101.9 ps ahead of
  the target, one pad each; 748 hold buffers; 10,846 nets routed again. The
  route stood at 15,800 and 791 violations after two iterations and stopped
  with DRT-1231 on ``u_consistency/sum_y[3]`` (SI); the retry, with that
  cell's nets routed again, went 16,164, 1,153, 805, 372, 376 and then held
  at 366 for its last seven iterations. Setup WNS +7.1 ps, hold -1.2 ps, no
  slew violation;
- round 2: 82 hold buffers, 897 nets routed again, 366 violations left;
  setup WNS +7.7 ps, TNS 0, hold +0.7 ps, no slew or capacitance violation;
- the cleanup route (``flow/eco_clean.tcl``, the router's full schedule on
  the existing wires) then began on the 366 violations (138 on M2, 163 on
  M3; 114 end-of-line keep-outs, 104 spacing, 50 shorts, 139 of them
  against a supply rail), at about 8 minutes an iteration: 366 after
  iterations 0 and 1.

The cleanup route ended with the 366 violations still reported
(``FLW-0977``; setup +7.7 ps, hold +0.7 ps after it), and the flow went on
to fill, final report and GDS. The whole sign-off run of run 24 (``signoff
run signoff/mvpp.toml -j 13 --record``, 13 cores, 24 minutes, its start beside the CI
check) gave::

    SIGNOFF PASS mvpp-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with routing (6 of 6) and DRC (3 of 3) among the passed checks, so the
router's own count of 366 is not a violation that the sign-off's decks find.
Its figures: setup WNS +7.7 ps at SS, hold WNS +0.7 ps at FF, cell area
12,547 um2, wire 676,040 um, power 172.11 mW (``runs/signoff.csv``). The
clock script (``scripts/check_clock_tree.tcl``) on its parasitics read the
registers at 347.9 to 384.2 ps at SS: skew 36.4 ps, within the 50.5 ps
budget; insertion 384.2 ps, missed against 336.7 ps (run 22: 404.2 ps); all
14 SRAMs within their bound, 44.0 to 69.7 ps ahead of the registers' mean, so
the coarse-row SRAM pads close that item. The other own checks, the hand-off
views, the picture and the release run had not been read when this was
committed.

Where the latest register's arrival comes from
----------------------------------------------

``make clock-paths`` (``scripts/clock_paths.tcl``, a design aid) on run 24's
globally routed database (``CLOCK_PATHS_LAYOUT=5_1_grt
CLOCK_PARASITICS=global_route``) reads, for each register on ``vclk``, the
latency at SS midway between early and late arrival, and the same less the
delay of every balance pad above it (the branch's own latency):

======================  ==========  ==================  ===================
registers               count       latency (ps)        own latency, latest
                                                        / median (ps)
======================  ==========  ==================  ===================
without a clock gate    5,739       366.1 to 407.9      324.6 / 280.2
behind a clock gate     7,556       344.1 to 407.0      362.8 / 315.9
======================  ==========  ==================  ===================

The latest own latency is a gated branch of the median unit: trunk, H-tree
level 0, the gate's level-1 driver, the gate at (66.3, 137.7), a tile buffer
at (12.4, 98.5), the leaf and the register, 362.8 ps. The gate's net reaches
tile buffers up to 93 um away, and the gate and the tile buffer take 68 ps
each. The latest register, however, arrives at 407.9 ps: 45 ps after the
latest own latency. The tree step balances whole branches on placement
estimates with every clock wire on M5, while the router puts the nets above
the leaves on M6 and M7, which shortens the long, gated branches more than the
others. The pads that the tree step put ahead of whole branches, shared by
early and late leaves, then hold leaves past the latest branch, and the
routed ECO's balance, which changes only the pads directly ahead of each
leaf, cannot take them off: run 24's ECO set its target at 395.9 ps (late
arrivals) on the routed extraction.

Run 25: the branches balanced again on the routed extraction
============================================================

``CLOCK_ECO_BALANCE = 2`` (``flow/clock_plan.tcl``, ``plan_repad_branches``):
in the routed ECO's first round, before the leaves' step, the tree step's
balance is repeated for the nodes above the leaves from each leaf's own
latency on the routed extraction: the target is the latest own latency, the
smallest gap below each node is taken bottom up, and whole pads ahead of each
node top down; each node's chain of pads is cut or lengthened to that count.
The leaves' step then balances each leaf towards the latest arrival that every
leaf can reach, as before. A dry run on run 24's globally routed database
(nothing written) set the target at 389.5 ps (late arrivals) against 420.9 ps
for the leaves' step alone.

Run 25 is run 24's routed database (variant ``r25``) through this ECO, fill,
GDS and sign-off. On the routed extraction (late arrivals at SS):

====================================  ===================  ===================
routed ECO, round 1                   run 24 (leaves)      run 25 (branches
                                                           and leaves)
====================================  ===================  ===================
target                                395.9 ps             356.0 ps
pads above the leaves                 none changed         70 off, 37 added
pads at the leaves                    584 added            57 added, 419 off
SRAM pads                             6 (coarse row)       none; latest SRAM
                                                           23.2 ps ahead
hold buffers                          748                  2,512
nets routed again                     10,846               16,737
====================================  ===================  ===================

Run 25 failed in its ECO route. The first round's repair added 2,512 hold
buffers (1,933 endpoints under the hold margin), against 748 in run 24: the
leaves moved by whole pads, up or down, so many launch and capture pairs
changed their skew by 30 ps and more after the global route's hold repair
had been fitted to the old tree. The round then took the wires off 16,737
nets. The ECO's route stood at 19,590 and 1,060 violations after two
iterations and stopped with DRT-1231 on ``u_smooth/carried_x[26]``; the
stage's one retry, with that cell's nets routed again, stood at 20,393 and
1,877 and stopped with DRT-1231 on ``u_consistency/sum_y[3]`` (its SI pin).
The stage failed after 70.9 minutes (20.4 GB peak); nothing after it was
built, so run 25 has no routed tree, timing or sign-off figure. The tool's
lines::

    [INFO FLW-0995] Planned tree on the routed extraction: latest own latency 356.0 ps (pads taken out); above the leaves 70 pads taken off and 37 added.
    [INFO FLW-0990] Planned tree of vclk on the routed extraction: leaf arrivals 323.5 to 402.6 ps at the slow corner after the branches were padded again (33 fewer pads above the leaves), target 356.0 ps, pad delay 29.3 ps; 57 pads added, 419 removed.
    [INFO RSZ-0032] Inserted 2512 hold buffers.
    [ERROR DRT-1231] Pin u_consistency/sum_y\[3\]$_SDFFE_PP0P_/SI does not have access point

Causes and next steps: the target of 356.0 ps in late arrivals is about
333 ps midway (the clock script's figure runs about 6.5% below the late
arrival at SS), under the budget of 336.7 ps, so the balance itself would
close the insertion budget if the routed figures follow. Its cost is the
hold repair and the route it disturbs. Two changes follow from the run and
are not yet run: the branch balance belongs before global routing, where the
flow's hold repair would see the final tree (on the global-route estimate,
which puts the upper nets on M6 and M7, as the dry run above did), and the
ECO's route should retry DRT-1231 more than once. The second landed with
this record: ``flow/eco.tcl`` now routes again up to ``ECO_ROUTE_RETRIES``
(4) times, each time on a pin not met before; no run has yet needed more
than one retry with it. ``CLOCK_ECO_BALANCE`` stays at 1 in the committed
flow, and the branch balance ahead of global routing is not yet written.

Run 28: run 25's balance again, with the route's retries
========================================================

Run 28 repeats run 25 on the current flow: run 24's routed database
(variant ``r28``) through the routed ECO with ``CLOCK_ECO_BALANCE = 2`` and
``CLOCK_BRANCH_PADS_ADD = 1`` (as in run 25), where the ECO's route now
retries DRT-1231 up to four times. Its first round balanced exactly as run
25's (the same FLW-0995, FLW-0990 and FLW-0994 lines: latest own latency
356.0 ps, 70 pads above the leaves off and 37 added, 57 leaf pads added and
419 off), inserted the same 2,512 hold buffers and took the wires off the
same 16,737 nets. Its route then went:

- 19,590 and 1,060 violations, DRT-1231 on ``u_smooth/carried_x[26]`` (as
  in run 25); retry 1: 20,393 and 1,877, DRT-1231 on
  ``u_consistency/sum_y[3]`` (SI, where run 25 stopped); retry 2: 20,812,
  2,302, 1,783, 1,244 and then 1,231 over its last nine iterations;
- after round 1: setup WNS -2.2 ps, hold WNS -11.3 ps; round 2: 163 hold
  buffers on 171 endpoints, 1,729 nets routed again, 1,231 violations left;
  setup WNS +7.0 ps, hold WNS +3.8 ps, no slew or capacitance violation;
- the cleanup route on the existing wires: 1,231 left. The step took 3 h 25
  min (21.8 GB peak) on 14 threads.

The clock script on the ECO's own extraction (``5_3_eco_clean.spef`` for
both corners, on ``5_3_fillcell.odb``; on run 24's database the same reading
gives 347.9 to 384.2 ps, as its sign-off parasitics do) read the registers
at 302.5 to 359.0 ps at SS: insertion 359.0 ps, 25.2 ps earlier than run 24
and still over the budget of 336.7 ps, and a spread of 56.5 ps, over the
skew budget of 50.5 ps that run 24 meets. The 14 SRAMs stand 19.0 to 73.0 ps
ahead of the registers' mean, within their bound.

``make clock-paths`` on the same database and extraction shows why: the
latest branch behind a clock gate, through ``u_median/g_stage_gate[3]`` (the
gate at (66.3, 137.7) um, its tile buffer ``clkplan_g_l2_894`` 54 um away at
(12.4, 98.5) um), reaches its register at 342.6 ps with no pad on it, over
the budget on its own (run 24's latest such branch: 327.0 ps less pads, on
its sign-off parasitics). The ungated branches end by 319.5 ps without pads.
The balance aimed at about 333 ps midway on the extraction before the
round's repair; after the repairs and the routes of both rounds the
registers came out at 302.5 to 359.0 ps, and the latest gated branch by
itself is over the budget. The leaves were not compared one by one with the
balance's expectation.

Run 28 is stopped after the routing cleanup stage, which took its 1,231
violations to 0 (run record, Run 27: the routing cleanup on the routed ECO),
with no fill, GDS or sign-off run: with both budgets missed on an extraction that
equals the sign-off's on run 24, it cannot replace run 27. ``CLOCK_ECO_BALANCE``
stays at 1. The insertion budget stays open after seven attempts: the latest
branches behind the wide clock gates are themselves at 327 to 343 ps, so a
balance of the present tree cannot meet 336.7 ps with a margin; faster gated
branches are needed first.

Run 24: own checks, hand-off and release
========================================

On run 24's final database, with the parasitics of its sign-off run:

- ``make own-checks``: utilization 54.4% of the area free of macros (plan
  53%), zones 54.9%, 56.6%, 60.4% and 36.4% (region), all within 65%; SLVT
  0.0% of 88,600 cells (LVT 29,323, RVT 59,277); region supply: 6,205 group
  cells in the fence, none off ``VDD_SW``, 6,583 region nets with no
  unclamped load; clock tree as above, failing only on insertion; scan shift
  of the final netlist through all eight chains (13,303 flops), test protocol
  kept. The target fails on the insertion item alone.
- ``make reset-xcheck power-cycle``: both pass (no control output unknown
  after reset; ``VDD_SW`` cut and restored mid-stream, nothing unknown past
  the clamps, every output as the model gives it).
- ``make handoff`` and ``make handoff-bad-inputs``: every view checked, see
  ``handoff.rst``.
- The release run (``taskset -c 0-7 signoff run signoff/mvpp.toml -j 8
  --release``, 36 minutes, beside the other checks)::

      SIGNOFF PASS mvpp-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with the record check (18 of 18) comparing the main figures with
  ``runs/signoff.csv``.

The picture ``routed_layout.png`` (``make flow-route-picture``) and the worst
setup and hold paths (``run24_worst_paths.txt``) are run 24's.
