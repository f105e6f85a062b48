=============================================
Run 27: the routing cleanup on the routed ECO
=============================================

Run 27 is run 24's routed and filled database (``5_3_fillcell.odb``, RTL
7c81edc, the flow of c5577b5 up to it) through the routing cleanup stage
(``flow/route_clean.tcl``, ``make flow-route-clean``) and the final stages:
fill, final report and GDS. Nothing before that stage was run again. The
stage ran on 14 threads on cores 0 to 13, the final stages on 8.

Cause of the 366 violations
===========================

Run 24's routed ECO rerouted 10,846 nets and its route held 366 violations
over its last seven iterations; the cleanup route on the existing wires
(``flow/eco_clean.tcl``), the router's whole schedule, cleared none of them
in 18 minutes (run record, Run 24's routed ECO). The main detailed route had
ended at 0, so all 366 came from the ECO's incremental routes. Read from the
ECO step's last report (``5_3_eco_drc_clean.rpt``):

- by type and layer: metal spacing 89 on M3, 6 on M7, 5 on M6, 3 on M2 and
  1 on M4; end-of-line keep-outs 75 on M2, 26 on M3, 9 on M6 and 4 on M4;
  rechecks 25 on M2, 20 on M3, 3 on M4 and 2 on M1; shorts 23 on M2, 21 on
  M3 and 6 on M4; end-of-line spacing 12 on M2, 7 on M3 and 2 on M6; cut
  spacing 10 on V5, 8 on V3, 7 on V6 and 2 on V4;
- by source: 231 signal nets and one register (``u_median/outcome_s7[10]``);
  the ground net ``VSS`` is the other side of 111 of them, ``VDD`` of 23 and
  ``VDD_SW`` of 5 (the grid draws rails on M1 and M2 and no strap on M3, so
  the supply shapes on M3 are the via stacks from the rails to M5);
- by place: spread over the whole core, at most 19 in one square of a
  20 um grid.

Every violation names at least one signal net. With the wires around them in
place, the router's later iterations did not change the count; the nets had
not yet been given new global routes, which the stage below does.

The stage
=========

``flow/route_clean.tcl`` reads the ECO step's last DRC report
(``5_3_eco_drc_clean.rpt`` when the cleanup route ran, otherwise that of the
last round; the ECO step now deletes an earlier run's reports before it
writes its own, so a stale report cannot be read). Each signal net that a
violation names loses its wires, ``global_route -start_incremental`` and
``-end_incremental`` give those nets new guides with the flow's layer
adjustments and clock layer range (``flow/route_layers.tcl``), and the
detailed router routes them with every other wire in place. Up to
``ROUTE_CLEAN_PASSES`` (3) passes repeat this on the stage's own report. A
missing report, a net that the report names and the database lacks, or a
report whose violations and source lines differ in number stops the stage;
none of them is read as a clean route. The stage writes
``5_4_route_clean.odb``, and the make rule copies it to ``5_route.odb``,
which the final stages read; ``make flow-final`` runs it after the route.

Result
======

Pass 1 took the wires off 231 nets. The detailed router then counted (log of
the stage, ``5_4_route_clean.log``)::

    iteration 0: 1,813 violations    9.7 minutes
    iteration 1:   185               10.7 minutes
    iteration 2:   115                1.1 minutes
    iteration 3:     0                0.8 minutes

0 violations after one pass, 22.3 minutes of detailed routing (18.2 GB peak)
and 29.6 minutes for the whole stage. The messages of that run carry the
numbers FLW-0981, 0983 and 0985; they were renumbered to FLW-0963, 0965 and
0967 afterwards, with no other change to the script, since clock_plan.tcl
uses the same numbers.

The final netlist of run 27 is the same as run 24's (``6_final.v`` compared
byte for byte): the stage moves no cell.

The same stage on run 28
========================

Run 28's routed ECO (run record, Run 28: run 25's balance again, with the
route's retries) left 1,231 violations after its rounds and the cleanup
route on the existing wires (494 on M2, 487 on M3, 87 on M4, 98 on V3 to
V6; a supply net on one side of 367). The stage took the wires off 480
signal nets, and the router counted 4,134, 459, 183, 5 and 0 over five
iterations: 0 after one pass, 17.3 minutes of detailed routing and about
23 minutes for the stage, on 14 threads. Run 28 went no further (no fill,
GDS or sign-off).

Sign-off, own checks and hand-off
=================================

The whole sign-off run on run 27's final database (``signoff run
signoff/mvpp.toml -j 13``, cores 0 to 12, 29 minutes beside run 28's ECO)
gave::

    SIGNOFF PASS mvpp-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with routing (6 of 6; 0 rule violations, 0 shorts, 0 opens of 91,089 nets),
DRC (3 of 3) and the record of the main figures against
``runs/signoff.csv`` (18 of 18) among them. Against run 24's sign-off run:

==========================  ==============  ==============
figure                      run 24          run 27
==========================  ==============  ==============
setup WNS, SS               +7.7 ps         +7.6 ps
hold WNS, FF                +0.7 ps         +0.7 ps
wire length                 676,036 um      676,061 um
vias                        885,348         885,340
deck's stock markers        90,613          90,600
clock slew, TT              41.5 ps         41.5 ps
static drop, worst (VSS)    2.22%           2.22%
power on the workload       172.11 mW       172.11 mW
==========================  ==============  ==============

``make own-checks`` on the same database, with that run's parasitics:
utilization 54.4% of the area free of macros (plan 53%), zones 54.9%,
56.6%, 60.4% and 36.4% (region); SLVT 0.0% of cells; region supply and
clamps pass; scan shift of the final netlist through all eight chains
(13,303 flops, 64 bits through each, test protocol kept); the clock script:
registers 347.9 to 384.2 ps at SS, skew 36.3 ps (budget 50.5 ps), the 14
SRAMs 44.0 to 69.5 ps ahead of the registers' mean; insertion 384.2 ps
against 336.7 ps, missed as in run 24, and the target's only failure.
``make power-cycle`` on run 27's final netlist passed: VDD_SW cut and
restored mid-stream, nothing unknown past the three clamps, every output as
the model gives it.

``make handoff`` rebuilt every view from run 27's final database with the
sign-off run's extraction, and every check passed: LEF (110 pins, 11, 2 and
12 bump ports), UPF (5,703 and 11,127 instances on ``VDD_SW``, three
clamps), the ports of all eight models (worst setup slack 82.2 ps at
``out_data[6]``, SS; worst hold slack 14.9 ps at ``pm_rst_n``, FF), and
``mvpp.v`` equal to ``6_final.v``. The models' clock-tree paths for vclk are
277.2 to 375.0 ps at SS (registers' mean 351.8 ps) and 177.8 to 251.5 ps at
FF (228.4 ps); pm_clk's are unchanged (44.3 to 45.3 ps and 27.6 to 28.1 ps).

The release run, ``signoff run signoff/mvpp.toml -j 13 --release`` on cores 0
to 12 (29 minutes), judged the same database and gave SIGNOFF PASS with the
same 29 checks and figures.

Legalization of a cell outside the core
=======================================

The same change fixes the cause of run 26's failure in its global-route
step (run record, Run 26). The repair buffer ``wire16984`` stood with its
origin at (5.562, 224.640) um, on the core's top edge and wholly above the
last row. On the saved failed state (``dpl_failed.odb``), the legalizer
alone failed again with DPL-0036 on that cell; with the cell moved two rows
down by hand, and again with the new guard, it legalized (to 37.530,
224.370 um, 32.0 um away; the nearest free sites of the top rows lie there).
Every legalization of the flow now moves a cell that lies wholly outside the
core to the nearest place inside it first (``legalize_core_outsiders`` in
``flow/region_legalize.tcl``, FLW-0957), and leaves every other cell where
it is. Run 26's global-route step was not run again with it.
