=======================
mvpp timing constraints
=======================

mvpp has two clocks, ``vclk`` for the stream and ``pm_clk`` for the power-manager
port, and is timed in four modes. Each mode has its own SDC entry file in
``constraints/``, which sets the mode's periods, case analysis and port budgets
and sources the parts shared by all modes. Times are in ps and capacitances in
fF, the units of the ASAP7 libraries.

The flow reads ``func_on.sdc``. Sign-off reads all four entry files on the flat
layout with propagated clocks, at the slow and the fast corner.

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

Derates
=======

Cell and net delays are derated by 5%, early 0.95 and late 1.05. The memories
``fakeram7_256x256`` and ``fakeram_256x64`` have a typical view only, so their
cell delays are derated by 10% (early 0.90, late 1.10) and their setup checks
by 10% late. With the typical view's 218 ps clock-to-output and 50 ps setup,
the macro stages are charged 240 ps and 55 ps, which is why every macro pin is
registered next to the macro.

Port budgets
============

Every port delay counts from the mean arrival of its clock at the block's
registers (``at_mean_arrival`` of the sign-off Tcl library), so the block's
own insertion delay is not charged to the neighbour. Before the clock tree is
built the delays count from the ideal clock edge. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. Minimum delays are 0, so
hold is checked at every port.

The functional budgets hold in func_on, func_off and scan_capture.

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
synchronizer. In scan_shift every flip-flop takes its scan input, so no reset
reaches a register there.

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
``derates.sdc``          on-chip variation and the memories' derate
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
a copy of the entry file from its own results folder. After the clock tree is
built the flow sets ``::clock_tree_built`` to 1 and sources ``func_on.sdc``
again, so that the port delays take their reference pins from the tree.
