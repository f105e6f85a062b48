==============================================
Clock power: clone size, tap size, pad window
==============================================

Probes p16 to p23 and runs 30 to 33. Run 29, the first clean build with the gate
clones, split taps and SLVT clock cells, met the insertion budget on its
sign-off parasitics (303.0 ps against 336.7 ps), but its sign-off run read
``clock_power_mw`` 23.65 mW against a target below 19.4 mW and ``power_mw``
174.85 mW against a target below 171.4 mW. Its sign-off run also failed hold
at FF by 0.46 ps at one input-port endpoint (``in_data[11]`` to
``u_ingress/beat_data[11]``) and drc at one V1.S.2 marker.

The machine was replaced between sessions, so run 29's databases were gone.
Every probe below ran the tree step alone (``make flow-do-cts``, 3 threads)
on one placement made from commit 16fa58f (``make flow-place``, 8 threads;
synthesis, floorplan and placement files are those of run 30's commit). The
figures are the tree step's own messages (FLW-0987 and FLW-0988: each leaf's
mean register arrival at SS on the placement estimate, before and after the
balance) and a probe script, not committed, that loads the step's database
with the flow's libraries, estimates parasitics from placement (clock wires
on M5), propagates the clocks and runs ``report_power -corner slow`` with
the tool's default activity, for the whole design and for the clock cells
by kind and master. These are relative figures: the sign-off run reads
power at the typical corner on a simulated workload with extracted
parasitics. For the same tree (p16 against run 29) the probe read 19.6 mW
where the sign-off run read 23.65 mW after the routed ECO.

Probe p16 reproduced run 29's tree step exactly: leaves at 283.8 to
345.9 ps before the balance and 320.4 to 364.7 ps after it, 895 pads.

Where the clock power goes (p16)
================================

Of 19.6 mW in the clock group:

- 560 tree buffers, 10.9 mW: 225 BUFx24 (6.4 mW), of which 186 are the taps
  and their copies, and 335 BUFx12 leaf buffers (4.6 mW). Internal power is
  most of it (7.8 mW).
- 574 ICGx8DC clones, 4.2 mW. A clone drives one leaf cluster (at most 30
  registers within 20 um), yet its clock pin is 5.94 fF in the slow SLVT
  Liberty against 2.20 fF for ICGx5, and every tap drives up to six of them.
- 895 BUFx4 balance pads, 4.5 mW.

Changes
=======

All three are options of ``flow/clock_plan.tcl`` set in ``flow/config.mk``.

- ``CLOCK_PLAN_CLONE_CELL = ICGx5``: the clones (and the gate itself, clone
  0) are ICGx5 at the tree's Vt. The six SRAM clones of the region's gate
  stay ICGx8DC. At 23 fF the slow ICGx5 is about 16 ps slower than ICGx8DC,
  but each tap's load falls by 3.7 fF a clone.
- ``CLOCK_PLAN_TAP_CELL = BUFx12``: H-tree nodes at the tap level and the
  taps' copies (``plan_split_level``) are BUFx12 in place of BUFx24. A tap
  drives at most six clones and leaf buffers within its 28 um tile. Its
  input pin is half a BUFx24's, which lightens the level-2 nets.
- ``CLOCK_PLAN_BALANCE_WINDOW_PS = 12``: the balance pads each leaf only to
  within 12 ps below the latest, in the tree step (``plan_balance``) and in
  the routed ECO (``plan_rebalance``). The skew budget is a spread of
  50.5 ps, and run 29's sign-off spread was 34.6 ps with a window of 0.

Probes
======

Clock group and total power are the probe script's (slow corner, placement
estimate); hold buffers are the tree step's repair (RSZ-0032).

=====  =======  =================================  ============  =====  ==============  ========  ========  =========
probe  variant  change against p16                 before (ps)   pads   after (ps)      clock     total     hold bufs
=====  =======  =================================  ============  =====  ==============  ========  ========  =========
p16    k0       none (run 29's settings)           283.8-345.9   895    320.4-364.7     19.6 mW   174 mW    2,919
p17    k5       ICGx5 clones                       278.3-353.6   756    327.5-361.6     16.9 mW   172 mW    2,827
p18    kw       window 12 ps                       283.8-345.9   478    309.2-354.4     18.3 mW   173 mW    3,878
p19    k5w      p17 and p18                        278.3-353.6   571    320.6-351.9     16.2 mW   171 mW    3,231
p20    t1       p19 and BUFx12 taps                275.9-343.0   511    311.4-343.0     13.2 mW   168 mW    3,242
p21    t2       p20 with taps of ten loads         282.4-341.8   513    309.3-341.8     failed    failed    failed
p22    t3       p20 with a 16 ps window            275.9-343.0   410    305.9-343.0     12.9 mW   168 mW    3,493
p23    t4       p20 with taps of eight loads       282.4-345.5   669    313.6-345.5     13.2 mW   169 mW    4,989
=====  =======  =================================  ============  =====  ==============  ========  ========  =========

- p20 is kept. Of its 13.2 mW: 537 BUFx12 7.4 mW, 23 BUFx24 0.9 mW, 571
  ICGx5 clones 2.7 mW, 511 pads 2.1 mW. Its latest leaf after the balance is
  21.7 ps earlier than p16's, its spread 31.6 ps against 44.3 ps. It needs
  323 more hold buffers at the tree step (3,242), which the total includes.
- p21 (``CLOCK_PLAN_TAP_LOADS = 10``) halved the further taps (75 against
  152) but stopped in the tree step's legalization (DPL-0036, ``cts.tcl``).
  Not kept.
- p22 saves 0.3 mW more than p20 for 5.5 ps more spread and 251 more hold
  buffers. Not kept: the routed spread must stay under 50.5 ps.
- p23 (eight loads a tap) has fewer further taps (104) but more pads (669),
  the same power and 4,989 hold buffers. Not kept.

Hold top-up in the routed ECO
=============================

Run 29's routed ECO ended with hold WNS 0.0 ps on its own extraction, short
of its 5 ps margin (``ECO_HOLD_MARGIN_PS``); why ``repair_timing -hold``
stopped there was not read before its logs were lost. ``eco.tcl``
(``eco_hold_topup``) now lists, after ``repair_timing -hold`` in each ECO
round, every endpoint still under the margin and puts a BUFx2 (RVT) in
front of its pin with ``insert_buffer``, placed at the pin and legalized
with the round's other new cells, as long as the endpoint's setup slack is
at least 30 ps; an endpoint with less, or an output port, is reported
(FLW-0959, FLW-0932) and left. Up to four passes. The procedure was tried
once on a placed database with ideal clocks, where many SRAM inputs are
under the margin: it inserted buffers and the hold WNS rose from -13.1 to
-3.9 ps in two passes. Its effect on a routed database is run 30's.

The one V1.S.2 marker of run 29 (V1 corner-to-corner spacing, at 220.43,
47.89 um) was not analysed: its database is gone. The router's rules do
not hold that spacing, so such a marker can come back in any run; the flow
has no step that finds or repairs one.

Run 30: clean checkout of 0257536
=================================

A clean clone of 0257536 (probe p20's settings as the flow's defaults, and
the hold top-up), an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` with the default thread counts (8 for the flow, 14
for the detailed router), on a machine with 15 cores and other work on
cores 8 to 14.

Stage times (from the results' time stamps; start 23:42:25):

==================  =======  ==================================================
stage               minutes  figures
==================  =======  ==================================================
synthesis           2.8
floorplan           1.2
placement           5.7
clock tree          3.1      511 pads, leaves 311.4 to 343.0 ps (estimate), as p20
global route        17.1     no overflow; setup +25.0 ps, 1,943 hold buffers
detailed route      16.2     0 violations
routed ECO          25.4     two rounds, see below
routing cleanup     0.4      nothing to clean
finish, GDS         3.8      GDS 1 hour 15.7 minutes after the start
sign-off run        18.8     ``-j 8``, SIGNOFF PASS
==================  =======  ==================================================

Routed ECO (the flow's extraction): routed, setup +14.4 ps and hold +3.1 ps.
The routed balance (FLW-0990) read the leaves at 255.9 to 307.2 ps, target
296.9 ps less the 12 ps window, pad delay 24.9 ps: 33 pads added, none
removed; the SRAMs' clock cells were at most 16.7 ps ahead of the target.
The hold top-up added no buffer in either round, since ``repair_timing
-hold`` reached its 5 ps margin. After round 1: setup +6.0 ps, hold -0.6 ps;
after round 2: setup +6.0 ps, hold +4.1 ps, 0 router violations.

Sign-off (``build/signoff/mvpp-final``): **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults and the record
(written with ``--record``, not compared).

- setup +6.0 ps at SS in func_on, func_off and scan_capture, +418.3 ps in
  scan_shift; hold +4.1 ps at FF in every mode;
- ``power_mw`` 167.77 mW, ``clock_power_mw`` 16.67 mW (targets below 171.4
  and 19.4 mW; run 29: 174.85 and 23.65 mW);
- static drop 2.20%; 84,442 placed cells.

The worst setup path, ``u_median/g_weighted[0].g_other[1].weight[3]`` to
``u_median/partial_s5[176]``, launches at 295.4 ps through a level-2 node
that drives 17 loads (43.5 fF) and captures at 243.6 ps through one that
drives 5 (9.5 fF), after the sign-off's 5% derate on the branches that the
two registers do not share. Setup is thus 3.6 ps worse than the clean build
of af1173b (+9.6 ps). The window lets leaves stand up to 12 ps apart by
design; the level-2 loads are the H-tree's own.

Clock cells of the final database (``make clock-cells``): 1,681 cells,
378.2 um2 (571 ICGx5 clones, 6 ICGx8DC SRAM clones, 537 BUFx12, 23 BUFx24,
544 BUFx4 pads), against 2,147 cells and 681.7 um2 in run 29.

Own checks (``make signoff-own-checks``, run by ``make signoff``):

- utilization 53.2% (plan 53%), zones 52.7, 54.4, 59.2 and 40.1%: pass;
- SLVT 2.2% of cells: pass; region supply and clamps: pass;
- scan shift of the final netlist, 8 chains of 13,303 flops: pass;
- four-state reset check: pass;
- power-cycle proof of the final netlist: pass;
- clock tree: registers at 252.0 to 286.1 ps at SS, skew 34.1 ps and
  insertion 286.1 ps, both within budget. **Failed**: two of the 14 SRAMs
  are out of their bound (0 to 100 ps ahead of the registers' mean at both
  corners): ``u_consistency/g_coarse[0]`` 9.2 ps ahead at SS and 8.2 ps
  behind at FF, ``g_coarse[3]`` 8.4 ps ahead and 9.0 ps behind. Both are
  clocked through clones of the region's gate (ICGx8DC), whose delay weighs
  more at FF; g_coarse[1] and [4] were 1.3 to 2.0 ps ahead at FF.

Cause of the SRAM miss: the balance window lets the leaves take fewer pads,
so the registers' mean comes earlier (265.8 ps at SS against a target of
296.9 ps), while an SRAM's clock cell hangs on an H-tree level-2 net and
takes no leaf pad. The routed balance checked the SRAMs only against being
too far ahead of the target. Run 30 is therefore not released.

``make signoff`` took 108.0 minutes in all and exited with an error on the
clock check; each other own check still ran (``make -k``).

Probe e1: SRAM clock cells moved up in the routed balance
=========================================================

The routed ECO stage alone (``make flow-do-5_3_fillcell``, 7 threads) on a
copy of run 30's routed database, with commit a78c421: the routed balance
(``plan_rebalance``) now moves an SRAM's clock cell onto the input net of the
buffer that feeds it when the cell stands less than
``CLOCK_PLAN_MACRO_LEAD_PS`` (25 ps) ahead of the registers' mean at SS, in
late arrivals on the routed extraction. It moved six: g_coarse[0], [1], [3]
and [4] (leads 6.0, 17.3, 5.1 and 16.7 ps) ahead of
``clkplan_vclk_h2_2_3`` (33.8 ps) onto ``clkplan_vclk_h1_1_1_net``, and
``u_ml_fwd`` ram0 and ram1 (22.4 and 21.8 ps) ahead of
``clkplan_vclk_h2_2_1`` (35.9 ps). After two rounds: setup +6.0 ps, hold
+4.9 ps on the flow's extraction.

The clock script on that extraction put every SRAM within its bound (47.7
to 70.0 ps ahead of the mean at SS, 16.7 to 45.8 ps at FF), the latest
register at 302.8 ps and the spread at 50.2 ps, against 50.5 ps. The
latest register per level-1 subtree (late arrivals, a probe script, not
committed) shows why: the north-east subtree, ``clkplan_vclk_h1_1_1``, came
to 327.0 ps against 308.8 ps in run 30, while the other three stayed within
0.4 ps. Four ICGx8DC clock pins (5.94 fF each) and their wires, up to 63 um
long, now hung on its net, and the leaves' pads had already been set before
the move. Not kept.

Probe m1 moved the same cells at the tree step instead, where the balance
sees their load: ``CLOCK_MACRO_GATED_LEVELS = 3`` feeds the six clones of
the region's gate from the nearest level-1 net (``cts.tcl``), and those
clones are ICGx5 like the leaf clones (clock pin 2.20 fF). On the placement
of p16 to p23 the tree step put the leaves at 283.5 to 343.0 ps before the
balance and 314.0 to 343.0 ps after it, with 528 pads. The routed balance's
rule stays as the last resort.

Run 31, a clean checkout of a78c421 (the routed balance's rule of probe e1),
was started beside probe e1 and stopped in its global-route step once e1
showed the spread at 50.2 ps. Its stages up to the detailed route were those
of run 30, since a78c421 changed only the routed ECO.

Run 32: clean checkout of 0ad195f
=================================

A clean clone of 0ad195f (the region's SRAM clones fed from level 1 at the
tree step), an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
with the default thread counts, started at 02:25:55.

==================  =======  ==================================================
stage               minutes  figures
==================  =======  ==================================================
synthesis           2.6
floorplan           1.1
placement           5.8
clock tree          3.2      528 pads, leaves 314.0 to 343.0 ps (estimate), as m1
global route        14.8     no overflow; setup +25.0 ps, 1,956 hold buffers
detailed route      14.1     0 violations
routed ECO          2.0      stopped (see below)
==================  =======  ==================================================

The routed extraction read setup +3.2 ps and hold -2.4 ps. The ECO's first
round then stopped in ``clock_split.tcl`` with ``invalid command name
"NULL"``: the first leaf that the ECO split (one of four over 55 ps) asked
for the net ``clock_split_net_1``, which the tree step's own split had
already made, and ``dbNet_create`` returned NULL. Runs 29 and 30 split no
leaf in the ECO, so the clash had not shown. Commit 3743ed0 gives each
copy the next free number; the tree step's names do not change. A probe
script (not committed) that ran the ECO's leaf split and routed balance once
on run 32's routed database with the fix split the leaf
(one leaf buffer added) and ran the routed balance: 91 pads added, none
removed, and two SRAM clock cells moved one stage up (the least lead 25 ps).

Run 32 was then continued from its routed database, in the same build
folder, by ``make signoff SIGNOFF_ARGS=--record`` on a checkout of 3743ed0,
which differs from 0ad195f only in ``clock_split.tcl`` and records. It is
therefore not a clean-checkout build from start to end.

Continued (3743ed0, same build folder): the routed ECO read the leaves at
271.2 to 310.6 ps on the routed extraction, target 303.0 ps less the 12 ps
window, and added 92 pads. The six SRAM clones of the region's gate, fed
from level 1 since the tree step, needed no move; ``u_ml_fwd`` ram0 and ram1
(22.6 and 24.2 ps ahead of the registers' mean) moved one stage up. One
leaf was split. The hold top-up added nothing (``repair_timing -hold``
reached 5.1 ps). The ECO route met DRT-1231 once and routed again. After
round 1: setup +10.8 ps, hold +1.3 ps, so no second round ran; 221 router
violations were left to the routing cleanup stage, which was still routing
when the session ended at 04:33, 27 minutes after the ECO began. Run 32 has
no final database, sign-off run or own checks.

The hold figure after the ECO (+1.3 ps) is under the ECO's 5 ps margin: the
loop of rounds stops once hold is non-negative, and a round's reroute moves
hold by a few picoseconds (run 30: from +5.0 to -0.6 ps in round 1, probe
e1 from +5.0 to -7.8 ps). Commit 1cd3bb5 changed the loop: a round that
leaves hold under the margin is followed by another, up to
``ECO_ROUNDS`` (2). Run 33 is its first build.

Run 33: clean checkout of 1cd3bb5, release 1.4
==============================================

A clean clone of 1cd3bb5 (run 32's flow with the name fix of 3743ed0 and
the ECO's hold-margin loop), an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` with the default thread counts (8 threads up to
global placement and the tree step, the route and finish stages on 14),
started at 04:48:01 and ended at 06:58:18 with exit status 0: 130.3
minutes in all, GDS after 101.3. Stage times are the result files' times.

==================  =======  ====================================================
stage               minutes  figures
==================  =======  ====================================================
synthesis           3.2      75,567 cells
floorplan           1.3
placement           6.4
clock tree          3.3      528 pads, leaves 314.0 to 343.0 ps (estimate), as
                             runs 32 and m1
global route        17.0     no overflow; 1,956 hold buffers
detailed route      15.3     0 violations
routed ECO          42.1     two rounds and the stage's own cleanup route
routing cleanup     8.8      221 violations to 0 in one pass
finish              3.9      GDS
sign-off            20.8     ``signoff run`` at 8 threads
own checks          8.2      ``make signoff-own-checks``
==================  =======  ====================================================

Up to the detailed route the stages repeat run 32 (routed extraction: setup
+3.2 ps, hold -2.4 ps). Routed ECO, on the flow's extraction:

- round 1, as run 32's continuation: one leaf split, 92 pads added by the
  routed balance (leaves at 271.2 to 310.6 ps, target 303.0 ps, window
  12 ps), ``u_ml_fwd`` ram0 and ram1 moved one stage up (22.6 and 24.2 ps
  ahead of the registers' mean), 170 hold buffers, hold top-up none; after
  the route: setup +10.8 ps, hold +1.3 ps;
- round 2, which the new loop ran because +1.3 ps is under the 5 ps
  margin: 28 hold buffers, 215 nets routed again; setup +10.9 ps, hold
  +4.8 ps, 221 router violations, which the stage's own cleanup route left
  at 221 and the routing cleanup stage took to 0.

Hold ended at +4.8 ps on the flow's extraction, still under the margin
after the last round; the sign-off run read +4.0 ps.

Sign-off (``build/signoff/mvpp-final``): **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults and the record
(written with ``--record``, not compared).

- setup +10.9 ps at SS in func_on, func_off and scan_capture, +407.3 ps in
  scan_shift; hold +4.0 ps at FF in every mode (clean build of af1173b:
  +9.6 and +3.3 ps);
- ``power_mw`` 167.77 mW, ``clock_power_mw`` 16.90 mW (targets below 171.4
  and 19.4 mW);
- static drop: VSS 2.19%, VDD 1.62%, VDD_SW 1.61% (at most 2.4%);
- 82,592 placed cells, 0 router violations, DRC and LVS pass.

The worst setup path is run 30's, ``u_median/g_weighted[0].g_other[1].weight[3]``
to ``u_median/partial_s5[176]``: launch at 295.4 ps through the level-2
node with 17 loads and a pad that the routed balance added, capture at
246.3 ps (``runs/run33_worst_paths.txt``). The worst hold path is
``u_egress/g_delay[2].lane[24]`` to ``u_egress/g_delay[3].lane[24]`` at FF.

Clock cells of the final database (``make clock-cells``): 1,758 cells,
384.0 um2 (578 ICGx5 gates and clones, six of them the region's SRAM
clones, 537 BUFx12, 23 BUFx24, 620 BUFx4 pads), against
1,681 cells and 378.2 um2 in run 30 and 2,147 cells and 681.7 um2 in run 29.

Own checks (``make signoff-own-checks``, run by ``make signoff``), all pass:

- utilization 52.6% (plan 53%), zones 52.8, 53.9, 59.2 and 36.3%;
- SLVT 2.4% of cells (1,948 of 82,592); region supply and clamps;
- scan shift of the final netlist, 8 chains of 13,303 flops;
- four-state reset check;
- power-cycle proof of the final netlist (12,044 cycles, 3,227 with
  VDD_SW off, 0 mismatches);
- clock tree: registers at 256.7 to 289.3 ps at SS, skew 32.6 ps and
  insertion 289.3 ps (budgets 50.5 and 336.7 ps); every SRAM within its
  bound, 24.4 to 72.1 ps ahead of the registers' mean at SS and 13.1 to
  48.2 ps at FF (``u_consistency/g_coarse[0]`` and ``[3]``, which failed in
  run 30, 52.2 and 51.9 ps ahead at SS).

Release run on run 33's database (``signoff run signoff/mvpp.toml --release
-j 13`` on cores 0 to 12, 15 minutes): SIGNOFF PASS, 29 checks passed, the
record among them (18 of 18 figures equal). ``make handoff`` on the same
database first failed its port check (106 ports without arcs, since the
models did not read the SLVT libraries of the clock cells); 46ee19a made
the models read them and stop when a cell type has no Liberty view, and the
second ``make handoff`` passed. The machine was then replaced, and with it
went run 33's database before the hand-off figures and the damaged-input
run were read. Run 34 built it again and run 35 replaced it
(``dont_use.rst``).
