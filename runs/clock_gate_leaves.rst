==========================================================
Clock gates at the leaves, split taps and SLVT clock cells
==========================================================

Probes p12 to p15 and run 29. The open item was the clock tree's insertion
budget: the latest register at 384.2 ps at SS against the specification's
336.7 ps (runs 24 and 27). In run 24's tree the latest branches were the
gated ones: trunk, H-tree level 0, a gate driver at level 1, a wide
ICGx8DC gate, a tile buffer up to 93 um away and a leaf buffer, 396.0 ps
without pads on the tree step's estimate against 341.3 ps for the latest
ungated branch (``make clock-paths`` on run 24's ``4_cts.odb``, placement
estimate with clock wires on M5). The balance then padded every other leaf
up to them with 910 BUFx4 pads.

Every probe ran the tree step alone (``make flow-do-cts``, 7 threads) on run
24's placement (p12 to p14) or on a placement of this commit's synthesis
(p15, whose synthesised netlist equals run 24's but for source paths). The
figures are the tree step's own messages (FLW-0987, FLW-0988: each leaf's
mean register arrival at SS on the placement estimate, before and after the
balance) and ``make clock-paths`` on the step's database.

Change 1: clock gates cloned at the leaves
==========================================

``flow/clock_plan.tcl``, ``plan_gate_clones`` (``CLOCK_PLAN_GATE_LEAVES =
1``). A gate's registers are cut into leaf clusters as the port's are (at
most 30 registers within 20 um). Each cluster gets a clone of the gate (the
gate itself for the first) at its centre, with the gate's enable and test
enable, and the clone's clock pin on the tap of its tile. A gated register
then has the same six cells above it as an ungated one: trunk, three H-tree
levels, the tap and the clone. The enable is a data net to every clone and is
buffered by ``repair_design`` in the tree step's repair (``cts_repair.tcl``).
Clones of the region's gate join the switched group. Each of the six
region SRAMs that the region's gate clocked gets a clone of its own in place
of its clock buffer (``cts.tcl``), fed from the H-tree's level-2 net nearest
it, as the other SRAMs' buffers are. ``clock_split.tcl`` splits and moves a
clone as it does a leaf buffer, with the copies on the clone's enables.

The sign-off command's ``structure``, ``equiv`` and ``rtl`` checks passed on
probe p13's tree-step database (``signoff run --only equiv,rtl,structure -D
layout=4_cts``): 6, 6 and 7 items, the RTL comparison with one of 43,058
compare points on random cycles (``u_median.threshold_s3[19]``), as noted by
the command.

Probe p12: clones, one tap a tile
---------------------------------

569 clones on 33 gates. Before the balance the leaves arrived at 326.2 to
464.0 ps, against 309.9 to 444.1 ps for run 24's tree: later, not earlier.
The cause is the clock pin of the ICGx8DC clone: 5.75 fF in the slow Liberty,
against 1.16 fF for a BUFx12 leaf buffer (every DC-sized ICG has the same
pin), so a tap that drove about six leaf buffers now drove up to twenty
loads at several times the capacitance. The balance needed 1,735 pads and
left 408.8 to 478.0 ps. Not kept as it stood.

Probe p13: clones, taps split at six loads
------------------------------------------

``plan_split_level`` (``CLOCK_PLAN_TAP_LOADS = 6``): a tap's loads are cut by
bisection into groups of at most six, the tap keeps the first group and
moves to its centre, and each other group gets a tap buffer of its own at
its centre, fed by the same level-2 node. No register gains a stage. 152
further taps. Before the balance the leaves arrived at 327.3 to 397.4 ps: the
latest 46.7 ps earlier than run 24's tree. The balance used 918 pads and
left 369.9 to 422.6 ps (run 24's tree: 413.9 to 445.4 ps). On the step's
database ``make clock-paths`` gave the ungated registers 343.7 to 383.5 ps
and the gated ones 325.9 to 389.1 ps (run 24's: 383.3 to 419.6 ps). The
step's repair met setup (+0.7 ps) with 3,515 hold buffers, against 5,070 in
run 24's tree step. Kept.

Probe p14: node copies above the taps
-------------------------------------

``CLOCK_PLAN_NODE_LOADS = 1,2``: copies of the level-0 node, each driving one
of its four 110 um wires, and of each level-1 node, each driving two. 11
copies. Before the balance the leaves arrived at 335.5 to 415.8 ps: the
latest 18.4 ps later than probe p13's, since the load moved up onto the
trunk's net, which now drove eight BUFx24 inputs. Stopped in the step's
repair and left off (the setting stays empty).

Probe p15: SLVT clock cells
---------------------------

``CLOCK_PLAN_VT = SL`` with p14's settings, on a new synthesis that loads
the SLVT libraries, with every SLVT cell in ``DONT_USE_CELLS`` so that only
the planned tree places them. Before the balance the leaves arrived at 295.3
to 366.1 ps, 40 to 50 ps earlier than probe p14 with the same tree at LVT.
The balance used 833 SLVT pads and left 323.0 to 371.9 ps; the step's repair
met setup (+0.2 ps) with 4,875 hold buffers. ``make clock-paths`` shows the
trunk's net at 105.4 ps to the level-0 copies, the cost of p14's copies.
SLVT kept, the node copies left off.

The Liberty tables give the gain at one stage: at 40 ps input slew and 40 fF,
BUFx12 50.9 ps at LVT and 42.2 ps at SLVT, ICGx8DC 45.9 and 37.3 ps, and
the pad (BUFx4 into a few fF) about 31 and 26 ps, which is now the tree
step's pad estimate at each Vt.

Not tried: moving the vclk port
===============================

The trunk runs from the port at x 84.8 um to the level-0 node at (113.6,
113.4) um, 138 um, 59.8 ps at LVT on the placement estimate. A port on the
centre line would take the 29 um of x off it, about 8 ps by the same
estimate, and would change the pin table and the integration notes. It was
not tried.

Run 29a: the first clean checkout, stopped in global routing
=============================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 24eb52e, with an
empty build folder and the default thread counts, beside a CI run on cores 8
to 14. The tree step (568 clones, 152 further taps, no node copies, every
clock cell SLVT) gave:

- leaves at 283.8 to 345.9 ps before the balance and 320.4 to 364.7 ps after
  it, with 895 SLVT pads (run 24's tree step: 309.9 to 444.1 and 413.9 to
  445.4 ps with 910 pads);
- on ``make clock-paths``, registers at 283.2 to 338.5 ps, the latest
  ungated branch 317.5 ps and the latest gated one 316.5 ps without pads (run
  24's tree step: 383.3 to 419.6 ps, 341.3 and 396.0 ps);
- setup +0.2 ps after the step's repair, with 2,919 hold buffers (run 24:
  5,070);
- ``make clock-cells``: 2,029 clock cells (574 ICGx8DC, 225 BUFx24, 335
  BUFx12, 895 BUFx4, all SLVT) with 669.6 um2 of area, against 2,098 cells
  and 397.9 um2 in run 24's tree step (33 ICGx8DC, 61 BUFx24, 1,094 BUFx12,
  910 BUFx4, all LVT). The clones take 0.70 um2 each.

Its global route did not converge. After the first 30 extra iterations the
router took the double-spacing rule off one H-tree net and began again, and
it did so five times in about 48 minutes (``clkplan_vclk_h2_1_0_net``,
``h2_1_2``, ``h1_0_0``, ``h2_2_0`` and ``h2_2_1``). With the taps split, a
level-2 node drives up to about twenty taps spread over its 56 um tile, on
M6 and M7 at twice the spacing. It was stopped.

Probes g1 and g2: the global route alone
----------------------------------------

The global route alone, with the flow's layer adjustments and clock layers,
on run 29a's tree-step database (3 threads each, ``global_route
-allow_congestion``). Probe g1, as built, was still in its first 30 extra
iterations after 7 minutes and was stopped. Probe g2, with the rule taken off
the 16 level-2 nets, ended with no overflow after 9 extra iterations:
822,491 um of wire, M6 at 14.9% and M7 at 9.1% of their resources. The flow
now keeps the rule on the trunk and levels 0 and 1 only when the taps are
split (0c1a465).

Run 29: the committed flow from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 0c1a465, with an
empty build folder and the default thread counts (stages to global routing
on cores 0 to 7 with 8 threads, routing and the later stages on cores 0 to
13 with 14), started at 17:48 beside a CI run on cores 8 to 14 for its first
30 minutes. Its tree step equals run 29a's (the same messages and figures).

Stage times (the flow's logs):

==========================  ==========
stage                       minutes
==========================  ==========
synthesis                   6.6
floorplan and grid          3.1
placement                   14.7
clock tree                  6.8
global route and repair     47.9
detailed route              32.4
routed ECO                  78.8
routing cleanup             18.7
==========================  ==========

Figures so far:

- Global route: no overflow (823,323 um before repair); setup +25.2 ps
  against the step's 25 ps margin, 2,427 hold buffers. On ``make
  clock-paths`` with the global routes' parasitics the registers arrived at
  270.3 to 330.1 ps (run 24: 344.1 to 407.9 ps).
- Detailed route: 0 violations after 32 minutes.
- Routed ECO: the routed extraction read setup -10.5 ps, hold +0.6 ps and
  21 slew misses. The balance on it found the leaves at 266.9 to 333.2 ps and
  set a target of 309.4 ps (pad delay 29.8 ps): 143 pads added and 25 taken
  off; every SRAM at least 25.9 ps ahead of the target. After one round:
  setup +15.0 ps, hold 0.0 ps, no slew or capacitance miss, so no second
  round. Its route needed one DRT-1231 retry and left 187 violations, which
  the cleanup route on the existing wires did not clear, for the routing
  cleanup stage.
- The clock script (``scripts/check_clock_tree.tcl``) on the ECO's filled
  database with the ECO's own extraction (``5_3_eco_clean.spef`` at both
  corners; not the sign-off's parasitics): registers at 268.4 to 303.0 ps at
  SS, skew 34.6 ps and insertion 303.0 ps, both within budget (50.5 and
  336.7 ps), every SRAM 21.4 to 61.0 ps ahead of the registers' mean.
- ``make clock-cells`` on that database: 2,147 clock cells (574 ICGx8DC,
  225 BUFx24, 335 BUFx12 and 1,013 BUFx4 pads, all SLVT; 681.7 um2), against
  2,688 in run 27's final database (33 ICGx8DC, 61 BUFx24, 1,094 BUFx12 and
  1,500 BUFx4 pads, all LVT; 458.1 um2).

- Routing cleanup: the 110 signal nets that the 187 violations name were
  routed again from new global routes, and the router counted 0 violations
  after its first pass.

- Finish: the GDS was written at 21:26, 3 hours 38 minutes after the start.
- Sign-off run (``make signoff``'s own, 8 threads): ``slack`` failed.
  Hold at FF misses by 0.46 ps (-0.000461 ns) at one endpoint, the input
  port path from ``in_data[11]`` to ``u_ingress/beat_data[11]``, in all four
  modes (1 of 29,599 endpoints); the other 68 items of the check passed. The run ended SIGNOFF FAIL with 26
  checks passed and two failed: ``slack`` as above and ``drc``, one
  V1.S.2 marker (corner-to-corner spacing of two V1 cuts) at (220.43, 47.89)
  um. Power 174.85 mW, of which ``clock_power_mw`` 23.65 (the clean build of
  af1173b: 171.4 and 19.4 mW), so the clones' clock-pin load and area cost
  4.3 mW of clock power, and the power targets of release 1.4 are missed;
  static drop 2.36% (limit 2.4%). The own checks that followed reported every
  zone within its limit (54.2, 55.8, 61.1 and 40.7%), SLVT at 2.8% of cells,
  and region supply and clamps passing. By then ``lock``, ``placement``, ``design``, ``size``,
  ``structure``, ``bench``, ``crossings``, ``coverage``, ``grid``, ``lvs``,
  ``electrical``, ``parasitics``, ``corners``, ``routing``, ``equiv`` and
  ``macros`` had passed, and the rest passed. The routed ECO had ended
  with hold WNS 0.0 ps on its own extraction, short of its 5 ps margin;
  which endpoint that was, and why its hold repair stopped there, were not
  analysed. Run 29 is
  therefore not signed off, and the release run and hand-off views were not
  run on it.

- The clock script on the final database with the sign-off run's
  parasitics (its ``SS.spef`` and ``FF.spef``), run by hand once those were
  written: registers at 268.4 to 303.0 ps at SS, skew 34.6 ps (budget 50.5
  ps) and insertion 303.0 ps (budget 336.7 ps), both PASS, and every SRAM
  21.4 to 61.0 ps ahead of the registers' mean (bound 0 to 100 ps). Run 29's
  tree is the first of the eight attempts within the insertion budget; it
  counts for the budget once a database built by this flow is signed off.

Next: a scripted hold ECO on run 29's routed database for the input
paths that the routed ECO leaves under its margin, then the sign-off,
release and hand-off runs on its result; the issue asks for all of them from
one clean-checkout ``make signoff``.


``make signoff`` runs each own check
====================================

``make signoff`` ran ``make own-checks reset-xcheck power-cycle`` without
``-k``, so a failing ``own-checks`` (the insertion budget) stopped make before
the four-state reset check and the power-cycle proof. The three now run in a
target of their own, ``make signoff-own-checks``, as ``make -k``. Run once on
run 27's final database, with the insertion budget still failing: the clock
script reported ``clock tree check failed: 1 targets missed`` and
``own-checks`` failed after its scan shift passed; ``reset_xcheck: PASS`` and
``power_cycle: PASS`` followed, and the target exited with status 2.

