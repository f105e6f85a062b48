=====================================================
Data-path SLVT: dont-use cells in every resizing step
=====================================================

Runs 34 and 35 and the probe v1. Release 1.4 takes its clock tree at SLVT
and keeps SLVT out of synthesis and repair: every SLVT cell is in
``DONT_USE_CELLS``. Run 33 nonetheless held about 190 SLVT cells that are no
part of the clock tree. This record finds where they came from, removes the
cause, and rebuilds the release from a clean checkout with the fix.

Run 34: run 33 again
====================

Run 33's database was lost with its machine before its hand-off figures
were all read. Run 34 is a clean clone of 46ee19a (run 33's flow; the one
later commit changes only the hand-off scripts), an empty build folder and
``make signoff SIGNOFF_ARGS=--record`` at the default thread counts on cores
0 to 7, started at 07:24:10 and ended at 09:49:27 with exit status 0: 145.3
minutes, GDS after 102.9. Run 35 shared the machine from 07:45 on.

It repeated run 33 figure for figure: the sign-off record (``--record``)
came out identical to run 33's (setup +10.857 ps, hold +4.043 ps,
``power_mw`` 167.771, 82,592 placed cells, 663,692 um of wire), with
SIGNOFF PASS and 28 checks, and the own checks printed run 33's figures
(registers at 256.7 to 289.3 ps at SS, skew 32.6 ps, SLVT 2.4%, scan
shift, reset check and power-cycle proof passing). The routed ECO printed
the same rounds (+10.8 / +1.3 ps, then +10.9 / +4.8 ps).

Probe v1: where the SLVT cells enter
====================================

The SLVT cells outside the clock network were counted on each of run 34's
stage databases as they were written (``scripts/check_vt_share.tcl`` with
the clock-network trace added in 9e0120b):

==================  ===========  ===================================================
database            SLVT off     kinds
                    the clock
==================  ===========  ===================================================
1_synth             0
2_1_floorplan       0
3_3_place_gp        0
3_4_place_resized   0
3_5_place_dp        24           AOI21x1 6, BUFx2 4, BUFx3 4, AOI22x1 2, BUFx6f 2,
                                 SDFHx1 2, INVx1, OA211x2, OA21x2, OR4x1; and one
                                 NAND2x1p5, an x1p cell that is dont-use too
4_1_cts             32           8 more buffers: placement's own buffers
                                 (``place*``) taken from RVT to SLVT
5_1_grt             190          BUFx2 52, INVx1 48, BUFx6f 34, BUFx3 30, OR4x1 12,
                                 AOI21x1 6, AOI22x1 4, SDFHx1 2, OA211x2, OA21x2
6_final (run 34)    190          the same
==================  ===========  ===================================================

Two causes, both in how the sessions mark dont-use cells:

- The detailed-placement session of the flow marks none. The project's
  setup repair ahead of legalization (``flow/place.tcl``) runs there, and its
  Vt swaps (``VTSwapSpeed``: 26 of 28 resized cells) were free to take SLVT
  and x1p cells. The floorplan session marks none either; its repair took
  no SLVT cell in run 34, by chance of its paths.
- The tree-step and global-route sessions mark them (``set_dont_use`` in the
  flow's ``cts.tcl`` and ``global_route.tcl``), but only after the project's
  hook at the start of the session has run the resizer, and the later Vt
  swaps still took SLVT: the tree step's repair reported 25 Vt swaps and
  turned eight RVT buffers into SLVT.

The fix (9e0120b) sources ``flow/dont_use.tcl`` (``set_dont_use
$::env(DONT_USE_CELLS)``) first in every session that resizes: as the
floorplan's PRE hook, at the top of ``flow/place.tcl``, ``flow/cts.tcl``,
``flow/route_setup.tcl`` and ``flow/eco.tcl``. On copies of run 34's
placement inputs (probe v1, cores 8 to 14), the detailed-placement step then
left 0 SLVT cells (32 Vt swaps, all to LVT) and no x1p cell, and the tree
step 0 SLVT cells off the clock network (1,675 clock cells, 1,247 hold
buffers against run 34's 1,192, 16 setup buffers against 27).

The check now traces the clock network from ``vclk`` and ``pm_clk`` through
buffers, inverters and the clock pins of clock gates, and fails on any SLVT
cell off it. It failed on run 34's placed, tree-step and final databases
(24, 32 and 190 cells) and on ``tests/cases/data_slvt.tcl`` (one OR2x6 of
the data path on SLVT, in ``make own-checks-bad-layouts``), and passes on
run 35's.

Run 35: clean checkout of 9e0120b, release 1.4
==============================================

A clean clone of 9e0120b, an empty build folder and ``make signoff
SIGNOFF_ARGS=--record FLOW_CPUS=8-14`` (the default thread counts: 8 up to
the tree step, 14 for the route and finish stages, on seven cores beside run
34), started at 07:45:08 and ended at 10:13:50: 148.7 minutes, GDS after
111.7. Stage times are the result files' times.

==================  =======  ====================================================
stage               minutes  figures
==================  =======  ====================================================
synthesis           2.3      75,567 cells
floorplan           1.1
placement           5.7      0 SLVT cells, 77,254 cells
clock tree          3.3      533 pads, leaves 312.0 to 343.1 ps (estimate;
                             run 34: 528 pads, 314.0 to 343.0 ps)
global route        15.5     no overflow; setup 24.9 ps against its 25 ps
                             margin, 138 setup and 1,769 hold buffers (run 34:
                             126 and 1,956)
detailed route      20.5     0 violations
routed ECO          45.2     two rounds, see below
routing cleanup     13.5     the ECO's 6 violations to 0 in one pass
finish              4.7      GDS
sign-off            24.2     ``signoff run`` at 8 threads
own checks          12.9     ``make signoff-own-checks``
==================  =======  ====================================================

Routed ECO, on the flow's extraction: the routed database read setup +22.7
ps, hold -8.0 ps and 18 slew violations. Round 1: 48 pads added by the
routed balance (leaves at 270.0 to 309.8 ps, target 300.9 ps), no SRAM
clock cell moved, 96 hold buffers, 1,823 nets routed again; setup +10.5 ps,
hold +3.1 ps, under the 5 ps margin, so a second round: 26 hold buffers, 222
nets; setup +10.6 ps, hold +5.0 ps.

Sign-off (``build/signoff/mvpp-final``): **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults and the record
(written with ``--record``, not compared).

- setup +10.2 ps at SS in func_on, func_off and scan_capture, +408.4 ps in
  scan_shift; hold +5.0 ps at FF in every mode (run 33: +10.9 and +4.0 ps;
  version 1.3's clean build +9.6 and +3.3 ps);
- ``power_mw`` 167.59 mW, ``clock_power_mw`` 16.76 mW (run 33: 167.77 and
  16.90 mW; targets below 171.4 and 19.4 mW);
- static drop: VSS 2.19%, VDD 1.64%, VDD_SW 1.61% (at most 2.4%);
- 82,361 placed cells, 0 router violations, DRC (106 of the die's 529
  windows, as in run 33) and LVS pass; data slew worst 0.285 ns, clock slew
  worst 45.2 ps; mutants 29 of 30 and 19 of 20; coverage 100% of lines and
  98.9% of branches; bench 7,688 cycles a row, latency 30.

The worst setup path runs from ``u_median/g_group[1].score[19]`` to
``u_median/group_score_s8[0]``: launch at 297.0 ps through two pads and a
gate clone, capture at 246.3 ps through a gate clone straight off a tap,
and 725 ps from the launch clock to the data pin, a MAJx2 carry chain
among it. The worst hold path is
``u_median/sum_s6[60]`` to ``u_ml_fwd/lanes[289]`` at FF. Both are in
``runs/run35_worst_paths.txt`` (``scripts/worst_paths.py``).

Clock cells of the final database (``make clock-cells``): 1,724 cells,
381.7 um2 (584 ICGx5 gates and clones, 536 BUFx12, 23 BUFx24, 581 BUFx4
pads), against 1,758 cells and 384.0 um2 in run 33. Every SLVT cell of the
design is one of them.

Own checks. ``make signoff`` exited with status 2, because the Vt check as
committed in 9e0120b failed: it counted 1,113 SLVT fill and decap cells
(FILLER, FILLERxp5, DECAPx1 to DECAPx10), which the fill step takes in
every flavour and which hold no logic, as cells off the clock network. The
share had always left them out; the trace did not. Commit 2f4a75a leaves
them out of the trace too, and ``make signoff-own-checks FLOW_CPUS=8-14``
at 2f4a75a on the same database then passed every check:

- utilization 52.6%, zones 52.8, 53.7, 59.3 and 36.2%;
- SLVT 2.1% of cells (1,724 of 82,361), none off the clock network; region
  supply and clamps;
- clock tree: registers at 255.5 to 288.6 ps at SS, skew 33.2 ps and
  insertion 288.6 ps (budgets 50.5 and 336.7 ps); every SRAM within its
  bound, 24.4 to 64.0 ps ahead of the registers' mean at SS and 13.1 to
  46.7 ps at FF;
- scan shift of the final netlist, 8 chains of 13,303 flops;
- four-state reset check;
- power-cycle proof of the final netlist (12,044 cycles, 0 mismatches).

In the run of ``make signoff`` itself, every own check but the Vt check
passed with the same figures. No flow stage reads the Vt check, so the database is the
one that a clean checkout of 2f4a75a builds, but that build was not run.

``make own-checks-bad-layouts`` at 2f4a75a on run 35's final database (9.6
minutes on cores 0 to 6): the unchanged database passed each layout check,
and each generated bad database was rejected, ``data_slvt`` (one data-path
gate on SLVT) among them.

The fill step's SLVT decap cells add leakage that the sign-off's power
figure includes; the fill cell list was not changed, and that is left open.
