=====================================================
Release 1.5: reset faults mended, SRAM corner derates
=====================================================

Probe d1 and run 36. Release 1.5 mends two faults at reset in the RTL, times
the SRAM paths with derates taken from the kit's corner ratios, and is laid
out once more from a clean checkout.

The two reset faults
====================

A one-cycle ``rst_n`` left a stray output word. The egress decodes
``output_slot`` a cycle ahead from the tag entering the smoothing's last
stage, on the free-running clock and without a reset. At the single reset
edge it loaded the valid bit of the slot then in that stage, and at the next
edge, with the reset already gone, ``lane_valid`` took it, so the slot ran
through the alignment delay to ``out_valid`` about eight cycles later. With
two or more reset cycles the second edge cleared ``output_slot`` as well.
The consistency unit decodes ``output_slot`` and ``row_end`` the same way.
fb4674d resets all three, the egress's with ``reset`` and the consistency
unit's with ``region_reset``. The line buffers' decoded macro controls
already had a reset, and the edge and lane-select registers that the line
buffers, the median and the smoothing decode ahead only steer the data of
valid slots, so they were left as they are.

After ``pm_rst_n`` the acknowledges reported a safe power-down with the
clamps open. ``u_iso_ack_sync`` and ``u_sw_rst_ack_sync`` were reset with
the pm_clk reset to 1 and 0, whatever the clamp enable and the region held.
A power manager that entered game mode straight after its own reset read
both acknowledges about three pm_clk cycles after the release, while the
clamps waited for the next row's first output. fb4674d takes the reset off
both synchronizers, so each reports its vclk register at all times.

The testbench's new run ``reset_pulses`` holds both cases (the sign-off
bench allows twelve runs, and this is the twelfth). Its failures on three
copies of the RTL, built outside the repository with the bench of fb4674d
(``signoff run --only bench``):

=====================================  =========  ======================================
RTL                                    failures   first failure
=====================================  =========  ======================================
7824800 (both faults)                  31         cycle 355: unexpected output, row 30
7824800 with only the egress mended    27         cycle 7,155: ``pm_iso_ack 1, expected 0``
7824800 with only the acknowledges     4          cycle 355: unexpected output, row 30
mended
fb4674d                                0          BENCH PASS
=====================================  =========  ======================================

In the second row, every one of the four entries failed its check, for
example ``pm_iso_ack read high 4 pm_clk edges after pm_rst_n fell, with the
clamps open`` and ``VDD_SW would be switched off with the clamps open``. The
runs ``resets`` and ``resets_isolated`` also fail on the old acknowledges,
now that the acknowledge check follows the vclk registers in ``pm_clk``
reset. At fb4674d all twelve runs pass, mutants 29 of 30 and 19 of 20,
lines 100% and branches 98.96%.

The four-state reset check first failed on the new RTL: in ``vclk_first``
both acknowledges read X for 48 samples from 53.9 ns. The vclk domain leaves
reset while the pm_clk request registers are still unknown, so the clamp
enable takes an unknown request, and the acknowledges, no longer held by
the pm_clk reset, show it two pm_clk edges later. The check now samples the
acknowledges from the second pm_clk edge after both resets have acted, and
passes with 0 unknown samples. A synchronizer fed an unknown value
(``tests/cases/register_unknown.py``) fails it from its first sample.

Probe d1: SRAM derates
======================

The SRAM views are typical only (0.7 V, 25 C). Up to release 1.4 their arcs
were charged 1.10 late and 0.90 early, and their setup 1.10. The kit's own
cells move much further between corners (first table entry): the
sequential cells' clock-to-output is 1.40 to 1.56 times the typical value
at SS and 0.69 to 0.77 times at FF, flip-flop setup up to 2.01 times at SS,
and hold moves by at most 5.3 ps. 91a9b67 charges the SRAMs late 1.64 and
early 0.66 on their arcs, 2.11 on setup and 1.16 on hold, the bounds with
the 5% on-chip variation on top.

Probe d1 read the paths to and from the SRAMs on the tree-step database of
the new RTL (variant ``base``, placement parasitics, ``scripts/macro_slack.tcl``
with ``MACRO_DERATE``), before the hold repair of the later stages:

======================  =============  =============  ==============  ==============
derates (late, early,   setup from     setup into     hold from an    hold into an
setup, hold)            an SRAM, SS    an SRAM, SS    SRAM, FF        SRAM, FF
======================  =============  =============  ==============  ==============
1.10, 0.90, 1.10, 1.00  271.4 ps       449.7 ps       120.4 ps        -20.9 ps
1.64, 0.66, 1.64, 1.00  153.6 ps       422.7 ps       68.1 ps         -20.9 ps
1.64, 0.66, 2.11, 1.16  153.6 ps       399.2 ps       68.1 ps         -28.9 ps
======================  =============  =============  ==============  ==============

The least setup slack from an SRAM (``u_consistency/fill_old[18]``) stays
above 150 ps, so the new derates went into run 36 without any other change.
The hold into the SRAMs is repaired by the flow's hold repair, as before.

Run 36: clean checkout of 91a9b67, release 1.5
==============================================

A clean clone of 91a9b67 (RTL fb4674d), an empty build folder and ``make
signoff SIGNOFF_ARGS=--record`` on cores 0 to 7 at the default thread
counts (8 up to the tree step, 14 for the route and finish stages), started
at 21:43:31 and ended at 01:34 with exit status 2, after 231 minutes: every
stage, the sign-off run and every own check passed but the power-cycle
proof, which could not be built (below). CI and probe runs shared the
machine for most of the first 50 minutes, and every stage took longer than
in run 35 (GDS after 111.7 minutes there). Stage times are the result files' times.

==================  =======  ====================================================
stage               minutes  figures
==================  =======  ====================================================
synthesis           5.9      76,076 cells
floorplan           2.7
placement           15.2
clock tree          8.2      2,289 hold buffers
global route        41.3     no overflow; setup +25.1 ps against its 25 ps
                             margin with 86 buffers; 780 hold buffers
detailed route      31.0     0 violations
routed ECO          58.3     two rounds, see below
routing cleanup     0.7      nothing to clean: the ECO left 0 violations
finish              9.0      GDS after 172.2 minutes
sign-off            53.6     ``signoff run`` at 8 threads
own checks          5.0      all but the power-cycle proof, see below
==================  =======  ====================================================

Routed ECO, on the flow's extraction: the routed database read setup -2.3
ps, hold -6.8 ps and 4 slew violations. The routed balance put the target
at the latest leaf (311.0 ps, leaves from 268.7 ps) and added 481 pads (48
in run 35), and the hold repair 624 buffers; 9,419 nets were routed again.
Setup +5.1 ps, hold -6.3 ps, so a second round: 213 hold buffers, 1,538
nets; setup +5.5 ps, hold +4.2 ps. ``ECO_ROUNDS`` (2) stopped it there, under
the 5 ps margin.

Sign-off (``build/signoff/mvpp-final``): **SIGNOFF PASS**, 27 checks
passed; not applicable: lock (the clone had no locked limits beside it),
frozen, antenna, rebuilt, levels, faults and the record (written with
``--record``, not compared).

==========================  ==============  ==============
figure                      run 35          run 36
==========================  ==============  ==============
setup, SS (func modes)      +10.2 ps        +5.5 ps
setup, SS (scan_shift)      +408.4 ps       +530.4 ps
hold, FF (every mode)       +5.0 ps         +3.3 ps
``power_mw``                167.59          169.75
``clock_power_mw``          16.76           18.58
static drop VSS / VDD /     2.19 / 1.64 /   2.24 / 1.76 /
VDD_SW                      1.61%           1.61%
placed cells                82,361          84,415
clock slew, worst           45.2 ps         57.4 ps
data slew, worst            0.285 ns        0.286 ns
wire length                 662,828 um      676,481 um
==========================  ==============  ==============

The worst setup path runs from ``u_ml_fwd/above2_select[1]`` to
``u_smooth/g_magnitude[6].other_x[8]``, and the worst hold path from
``scan_in[5]`` to ``u_smooth/u_divider.g_divisor[18].held[4]`` at FF. Both
are in ``run36_worst_paths.txt``. DRC covered 106 of the die's 529 windows,
as in run 35; LVS, the RTL comparison, equivalence, crossings, gate-level
simulation of all twelve runs (24 of 24) and mutants (29 of 30, 19 of 20)
passed. The sign-off command notes that every path touching an SRAM is an
estimate on a typical-only view, and that SRAM power and the IR drop are
estimates too.

Paths to and from the SRAMs (``make macro-slack``, the flow's functional
constraints with the new derates and the sign-off run's parasitics):

=======  ==============  =============  =============  ==============
corner   setup from an   setup into an  hold from an   hold into an
         SRAM            SRAM           SRAM           SRAM
=======  ==============  =============  =============  ==============
SS       +110.0 ps       +364.2 ps      +58.0 ps       +57.0 ps
FF       +303.5 ps       +530.6 ps      +81.7 ps       +4.5 ps
=======  ==============  =============  =============  ==============

The least setup slack from an SRAM is at ``u_consistency/fill_old[46]``,
and the least hold slack into one at ``u_consistency/g_coarse[1]``'s write
data. All of these rest on the scaled typical view.

Own checks, as ``make signoff`` ran them on the final database:

- utilization 53.3%, zones 54.5, 54.0, 59.4 and 37.2%;
- SLVT 2.6% of cells (2,193 of 84,415, all on the clock network); region
  supply and clamps;
- clock tree: registers at 262.2 to 292.8 ps at SS, skew 30.6 ps and
  insertion 292.8 ps (budgets 50.5 and 336.7 ps); every SRAM within its
  bound, 25.4 to 65.9 ps ahead of the registers' mean at SS and 9.8 to
  44.2 ps at FF;
- scan shift of the final netlist, 8 chains of 13,303 flops;
- four-state reset check, 0 unknown samples;
- power-cycle proof: failed, because Verilator could not build its reference
  run. The reference bench extends the testbench's class and still held the
  acknowledge rule that fb4674d removed from the bench (``pm_reset_history``).
  3513761 gives it the bench's rule, and ``make power-cycle`` on the same
  database then passed (12,044 cycles, 3,227 with VDD_SW off, 501
  acknowledge samples, 0 mismatches, 18.6 minutes). Its bad input
  (``tests/power_cycle_bad_input.sh``) was not run again.

The pads of the routed balance raise the clock cells from 1,724 to 2,193
and the clock power from 16.76 to 18.58 mW, still below version 1.3's 19.4
mW. The worst clock slew, 57.4 ps, is 2.6 ps under its limit.

Release run: ``signoff run signoff/mvpp.toml --release -j 7`` from the main
checkout (with the locked limits beside it, and run 36's record in
``runs/signoff.csv``) on run 36's results, cores 8 to 14, 53.3 minutes:
**SIGNOFF PASS**, 29 checks passed, the lock (3 of 3) and the record (18 of
18) among them; not applicable: frozen, antenna, rebuilt, levels and faults.
