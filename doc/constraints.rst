=======================
mvpp timing constraints
=======================

mvpp has two clocks, ``vclk`` for the stream and ``pm_clk`` for the power-manager
port, and is timed in four modes. Each mode has its own SDC entry file in
``constraints/``, which sets the mode's periods, case analysis and port budgets
and sources the parts shared by all modes. Times are in ps and capacitances in
fF, the units of the ASAP7 libraries.

Sign-off reads all four entry files on the flat layout with propagated clocks,
at the slow and the fast corner. The flow reads an entry file of its own
(``flow/flow.sdc``), described under Flow constraints.

Clocks
======

=========  ==========  =====================  ==============  =============================
clock      port        period                 uncertainty     relation
=========  ==========  =====================  ==============  =============================
vclk       ``vclk``    841.7 ps (1.188 GHz)   25 ps setup,    asynchronous to pm_clk
                                              8 ps hold
pm_clk     ``pm_clk``  20,000 ps (50 MHz)     25 ps setup,    asynchronous to vclk
                                              8 ps hold
=========  ==========  =====================  ==============  =============================

In scan shift both clocks run at 10,000 ps from the tester. No clock is
generated inside the block. The clock gates (``ICGx1_ASAP7_75t_R``) pass their
master clock, so the gated registers belong to vclk.

Modes
=====

==============  ====================  =============  ===========  ===================  ====================
mode            entry file            ``scan_mode``  ``scan_en``  clamp enable         clocks
==============  ====================  =============  ===========  ===================  ====================
func_on         ``func_on.sdc``       0              0            free, timed          vclk, pm_clk
func_off        ``func_off.sdc``      0              0            held at 1            vclk, pm_clk
scan_capture    ``scan_capture.sdc``  1              0            0 through            vclk, pm_clk
                                                                  ``scan_mode``
scan_shift      ``scan_shift.sdc``    1              1            0 through            both at 10,000 ps
                                                                  ``scan_mode``
==============  ====================  =============  ===========  ===================  ====================

func_on is the main mode. The clamp enable is left free there, so the path from
the clamp-enable register through the clamps to the egress register is timed.
In func_off the gated enable (output ``Y`` of ``u_clamp/u_enable_and``) is held
at 1. The clamp outputs are then constant, and paths from the unpowered region
end at the clamps. The region's internal paths are still timed in func_off,
which costs nothing and keeps one set of repairs for both functional modes.

Both scan modes hold ``scan_mode`` at 1, which opens the clamps through the
clamp wrapper whatever the clamp-enable register holds. scan_capture times the
functional paths at speed with ``scan_en`` at 0. scan_shift holds ``scan_en`` at
1, so every scan flip-flop takes its scan input and every clock gate is open.

The library's scan flip-flop (SDFH) checks its scan input with arcs that do not
depend on ``scan_en``, so the shift paths are timed at the vclk period in the
functional modes as well.

Derates
=======

Cell and net delays are derated by 5%, early 0.95 and late 1.05.

The memories ``fakeram7_256x256`` and ``fakeram_256x64`` have a typical view
only (0.7 V, 25 C), yet they are timed at SS and at FF. Their arcs and checks
are therefore scaled by the corner ratios of the kit's own cells, taken from the
first table entry, with the 5% on-chip variation on top. These factors are an
assumption about the memories, not a corner of theirs, and every slack of a
path to or from a memory is an estimate until the memories have views at the
corners.

==========================  ================================================  ======  =======
memory arc or check         kit ratio                                         derate  charged
==========================  ================================================  ======  =======
late clock-to-output        clock-to-output of the sequential cells, SS/TT    1.64    357 ps
                            1.40 to 1.56 (DFFHQNx1 1.47)
early clock-to-output       clock-to-output of the sequential cells, FF/TT    0.66    144 ps
                            0.69 to 0.77 (DFFHQNx1 0.72)
setup                       flip-flop setup, SS/TT up to 2.01 (DFFHQNx1)      2.11    105 ps
hold                        flip-flop hold, at most 5.3 ps above TT at FF     1.16    58 ps
==========================  ================================================  ======  =======

The typical view gives 218 ps clock-to-output and 50 ps setup and hold.
Every memory pin is registered next to the memory, so these stages hold
little logic. ``make macro-slack`` gives the least setup and hold slack of the
paths to and from the memories at each corner.

Port budgets
============

Every port delay counts from the mean arrival of its clock at the block's
registers (``at_mean_arrival`` of the sign-off Tcl library), so the block's
own insertion delay is not charged to the neighbour. Before the clock tree is
built the delays count from the ideal clock edge. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are 0, so
hold is checked at every port.

The functional budgets hold in func_on, func_off and scan_capture.

======================  ======================================  ========  ============  ================================
interface               ports                                   clock     max delay     derivation
======================  ======================================  ========  ============  ================================
ingress                 ``in_valid``, ``in_data[39:0]``         vclk      340 ps in     motion estimator's output time
egress                  ``out_valid``, ``out_data[40:0]``,      vclk      420 ps out    interpolator's input time
                        ``out_error``
power manager           ``pm_rst_n``, ``pm_iso``,               pm_clk    10,000 ps     half of the pm_clk period
                        ``pm_sw_rst_n``, ``pm_iso_ack``,                  in and out
                        ``pm_sw_rst_ack``
reset                   ``rst_n``                               vclk      336.7 ps in   40% of the vclk period
scan, chains 0 to 6     ``scan_in[6:0]``, ``scan_out[6:0]``,    vclk      336.7 ps      40% of the vclk period
                        ``scan_en``, ``scan_mode``                        in and out
scan, chain 7           ``scan_in[7]``, ``scan_out[7]``         pm_clk    8,000 ps      40% of the pm_clk period
                                                                          in and out
======================  ======================================  ========  ============  ================================

At the slow corner an ingress path has 841.7 - 340 - 25 = 476.7 ps, less the
setup time of the ingress register, for the input buffer and the route from the
west edge. An egress path has 841.7 - 420 - 25 = 396.7 ps for the egress
register's clock-to-output and the route to the east edge. Both registers are
placed at their edges for this reason.

A scan chain ends wherever its last flip-flop is placed, so ``scan_out[6:0]``
must reach the south edge within 841.7 - 336.7 - 25 = 480 ps in the functional
modes. ``scan_en`` and ``scan_mode`` are constant in every mode, and their
delays only give the ports a clock.

In scan_shift every port is held to 40% of the 10,000 ps shift period, 4,000 ps
in and out, on the clock that times it in the functional modes.

Exceptions
==========

=======================================  ==============  ==================================================
exception                                modes           reason
=======================================  ==============  ==================================================
case analysis 0 on ``scan_mode``         func_on,        scan flip-flops take their data inputs and the
                                         func_off        clamps follow their enable
case analysis 1 on ``scan_mode``         scan_capture,   test mode, the clamps are open
                                         scan_shift
case analysis 0 on ``scan_en``           func_on,        scan flip-flops take their data inputs and the
                                         func_off,       clock gates follow their enables
                                         scan_capture
case analysis 1 on ``scan_en``           scan_shift      scan flip-flops take their scan inputs and the
                                                         clock gates are open
case analysis 1 on                       func_off        VDD_SW is off and the clamps hold the region's
``u_clamp/u_enable_and/Y``                               outputs at 0
maximum delay of 800 ps, ignoring        all             asynchronous crossing into the first stage of a
clock latency, from pm_clk to vclk                       two-flop synchronizer, the only endpoints between
and from vclk to pm_clk                                  the clocks
false path for hold on the same          all             no hold relation exists between asynchronous
crossings                                                clocks
=======================================  ==============  ==================================================

The bound is set between the two clocks rather than on the synchronizer flops.
An exception that names flops loses its endpoints when the flow renames or
rebuilds them, and OpenSTA then applies it to every path from the clock without
a warning. The four synchronizer first stages are the only endpoints between
the clocks. A report of every path from pm_clk to vclk and back, on the placed
database in func_on, lists exactly these four, and the sign-off crossings
check holds the final netlist to that structure.

The crossing bound of 800 ps keeps the path from the launching register to the
synchronizer's first stage within one vclk period, inside the specification's
limit of 840 ps, so a request is seen by the synchronizer within one cycle of
its launch. The bound ignores clock latency because the two trees are not
related. No clock groups or full false paths are used, so every crossing keeps
a bounded delay.

Crossings
=========

=====================  ====================================  ======================================  ============
signal                 launched by                           first stage                             scheme
=====================  ====================================  ======================================  ============
``rst_n``              port                                  ``u_rst_sync`` (vclk)                   reset
``pm_rst_n``           port                                  ``u_pm_if/u_pm_rst_sync`` (pm_clk)      reset
isolation request      ``u_pm_if`` ``iso_pm`` (pm_clk)       ``u_pm_if/u_iso_sync`` (vclk)           synchronizer
domain-reset request   ``u_pm_if`` ``domain_run_pm``         ``u_pm_if/u_sw_rst_sync`` (vclk)        synchronizer
                       (pm_clk)
applied isolation      ``u_pm_if`` ``clamp_enable`` (vclk)   ``u_pm_if/u_iso_ack_sync`` (pm_clk)     synchronizer
applied domain reset   ``u_pm_if`` ``region_run`` (vclk)     ``u_pm_if/u_sw_rst_ack_sync`` (pm_clk)  synchronizer
=====================  ====================================  ======================================  ============

Every crossing is a level held until the other side acknowledges it, so no
pulse is lost and a single synchronized bit is enough. The two resets are
timed as ordinary inputs of their own clock, into the first stage of their
synchronizer.

Files
=====

=======================  ====================================================================
file                     contents
=======================  ====================================================================
``func_on.sdc``          entry file of each mode: periods, case analysis, budgets
``func_off.sdc``
``scan_capture.sdc``
``scan_shift.sdc``
``clocks.sdc``           both clocks and their uncertainty
``derates.sdc``          on-chip variation and the memories' corner estimate
``interfaces.sdc``       drivers, loads and the mean clock arrival, then each interface
``ingress.sdc``          ``in_*`` on vclk
``egress.sdc``           ``out_*`` on vclk
``power_manager.sdc``    ``pm_*`` on pm_clk
``reset.sdc``            ``rst_n`` on vclk
``scan.sdc``             scan ports on the clock of their chain
``crossings.sdc``        bounds on the crossings between vclk and pm_clk
=======================  ====================================================================

The entry files source the shared parts from ``constraints/`` below the project
root, or below ``MVPP_ROOT`` where the flow exports it, because the flow reads
its entry file from its own working folder.

Flow constraints
================

The flow reads ``flow/flow.sdc`` once, at synthesis, and from then on uses the
copy that OpenSTA writes out (``1_synth.sdc``). The entry file sets the
functional periods and budgets and sources the same shared files as the
sign-off entry files. Both files were read on the synthesized netlist and
written out again by OpenSTA, and the two results were compared line by line.
They differ in the case analysis and in the timing of the test controls.

==============================  =========================  ==============================
constraint                      sign-off                   flow
==============================  =========================  ==============================
``scan_mode`` and ``scan_en``   held per mode, so never    free, with 11 vclk periods
                                timed                      (9,258.7 ps) to every register
clamp enable                    held at 1 in func_off      free
vclk period                     841.7 ps, and 10,000 ps    841.7 ps
                                in scan_shift
pm_clk period                   20,000 ps, and 10,000 ps   20,000 ps
                                in scan_shift
port budgets                    per mode                   functional budgets
==============================  =========================  ==============================

With the test inputs free, the flow times the union of the four modes at the
functional periods, apart from the test controls themselves. Every vclk path that sign-off times in some mode is timed
in the flow against a period no longer than sign-off's. The flow also repairs
paths that no mode times (for example scan shift at 841.7 ps), which costs
area but cannot hide a miss.

The test controls hold one value through every at-speed mode and change only
between shift and capture, with both clocks stopped. With them free, the
flow would time them at 841.7 ps and report about 12,700 misses at scan-enable
pins that no mode times, so the flow gives them 11 vclk periods, and gives the
pm_clk registers of chain 7 the same bound. Sign-off holds them by case analysis in
every mode and does not time them at all, so the multicycle hides nothing that
sign-off would see. It still rests on the test protocol (mvpp interface, Test
port). The multicycle is written as ``-setup 11 -hold 10`` from the ports, so a
change is checked for setup at the eleventh vclk edge after the edge that
launches it and for hold at that launching edge. The protocol therefore lets no
clock rise for 11 vclk periods after a change, and makes the change only while
both clocks are low, which also keeps it clear of the pm_clk registers, whose
hold is not checked across the clocks. The scan shift simulation checks both
rules at the ports on every clock edge and fails on a breach.

The other exception is pm_clk in scan_shift. The tester runs it at 10,000 ps,
half its functional period, while the flow times it at 20,000 ps. A pm_clk register
path therefore gets up to 20,000 ps in the flow and 10,000 ps at sign-off, and
chain 7 and the power-manager ports get 12,000 ps against 6,000 ps. These are
the few pm_clk registers of the power-manager interface, with a reset gate at
most between them, so the difference is left in place and scan_shift timing at
sign-off covers it.

Port delays count from the ideal clock edge until the clock tree is built.
The flow has no clock-tree stage yet. When it gets one, it must set
``::clock_tree_built`` to 1 and source its entry file again after the tree is
built, so that the port delays take their reference pins from the tree.

Checks
======

``make ci`` holds the constraints to the specification's limits on every
change. ``make early`` runs the sign-off command's sdc, constrained and
exceptions checks on the placed database in all four modes, so a constraint
that matches nothing or an unconstrained endpoint fails CI. ``make placed``
runs its placement, macros and grid checks on the same database, so an illegal
placement or macro, or a supply pin that is not on its net, fails CI too.

The early checks pass in all four modes on the synthesized netlist (74,204
cells at five median candidates, 63,050 timed endpoints) and on the placed
database that CI builds, with its scan chains stitched (115,497 timed
endpoints). In both, the 13 exceptions cover 32 endpoints and the longest
crossing bound is 800 ps. The placement, macros and grid checks pass on the
same placed database.

Each failure that CI must catch was planted once, in a copy of the project or
of the placed database, and each failed the run with exit status 1.

=======================================  ===========================  ========================================
planted fault                            check that failed            what it reported
=======================================  ===========================  ========================================
func_off case analysis on a pin that     sdc, exceptions              the pin ``u_clamp/u_enable/Y`` is not
does not exist                                                        found, and 1 of 13 exceptions matches
                                                                      no path
``out_error`` left out of the egress     constrained, in every mode   1 endpoint is unconstrained
output delay                                                          (``out_error``)
one coarse-row macro moved onto its      macros                       1 overlap, between ``g_coarse[0]`` and
neighbour                                                             ``g_coarse[1]``
the VDD pin of one cell disconnected     grid                         1 supply pin is on no net of its kind
                                                                      (``_148_/VDD``)
=======================================  ===========================  ========================================

The files in ``constraints/`` set no multicycle path, and no false path lies
inside one clock. The only false paths are the hold checks between the two
asynchronous clocks.
