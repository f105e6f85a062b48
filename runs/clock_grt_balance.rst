=====================================================================
Run 26: the planned tree balanced on a global route before the repair
=====================================================================

The sixth attempt at the clock tree's insertion budget. Run 24's tree step
pads whole branches on placement estimates with every clock wire on M5, and
``make clock-paths`` on run 24's global route read the latest branch's own
latency (balance pads taken out) at 362.8 ps midway, against 407.9 ps for the
latest register (``clock_balance.rst``). Run 25 balanced the branches again
in the routed ECO and failed there. Run 26 moves that balance ahead of the
global-route step's repair (``CLOCK_GRT_BALANCE = 1``,
``flow/clock_grt_balance.tcl``), so that the flow's hold repair sees the tree
as balanced. Every form started from run 24's placement (variant ``r26``),
with run 24's thread counts (8 up to global routing).

Run 26a: the balance in the global-route step's own process
===========================================================

The first form ran in the global-route step's first hook
(``PRE_GLOBAL_ROUTE_TCL``): a global route, the branch and leaf balance on
its estimate, legalization of the changed pads, an incremental route of their
nets, and then the step's own routing and repair. On the global route
(830,703 um, 0 overflow, 6.6 minutes), the tool printed::

    [INFO FLW-0995] Planned tree on the global route: latest own latency 389.5 ps (pads taken out); above the leaves 51 pads taken off and 36 added.
    [INFO FLW-0990] Planned tree of vclk on the global route: leaf arrivals 353.2 to 433.2 ps at the slow corner after the branches were padded again (15 fewer pads above the leaves), target 389.5 ps, pad delay 29.9 ps; 99 pads added, 337 removed.
    [INFO FLW-0996] Planned tree of vclk balanced on the global route: leaf arrivals 362.9 to 436.9 ps at the slow corner (late, 897 leaves).

The step's own global route then took 29.2 minutes (0 overflow), and its
``repair_design`` stopped::

    [ERROR EST-0104] inconsistent parasitics state

The netlist edits made after the first parasitic estimate had left the
estimator with nets to update outside an incremental session. The balance
therefore moved to the end of the tree step (``flow/cts_repair.tcl``), whose
process ends by writing the database, so that the global-route step starts
from a clean state.

Run 26b: the balance at the end of the tree step, pads moved up
===============================================================

The tree step reproduced run 24's figures (balanced on its estimate to 413.9
to 445.4 ps with 910 pads). The balance on the global route printed the same
figures as run 26a, and the new comparison of each leaf against the
balance's expectation (``FLW-0997``) showed where run 26a's latest leaf came
from. The leaves most behind, ``clkplan_g_l1_418`` to ``_429``, all lie below
``u_smooth/g_clock_gate[16]``, 31.6 to 36.3 ps later than expected. Read from
both databases, the branch pass had taken the one pad ahead of each of that
gate's five tile buffers and put one pad ahead of the gate's clock pin
instead (``clkplan_grt_pad_10``). The count of pads on each path stayed the
same, but a BUFx4 then drives the ICGx8DC's clock pin, whose edge slows, so
those branches lost about one pad's delay instead of keeping it. The step was
stopped at its start.

The branch pass now only takes pads off above the leaves
(``CLOCK_BRANCH_PADS_ADD = 0``), and a second, leaf-only pass balances the
leaves once more on the tree as it then stands.

Run 26: removal only, and a second leaf pass
============================================

The tree step as before (5,070 hold buffers in its repair, as in run 24),
then on the global route (6.8 minutes, 830,703 um)::

    [INFO FLW-0995] Planned tree on the global route: latest own latency 389.5 ps (pads taken out); above the leaves 30 pads taken off and 0 added.
    [INFO FLW-0990] Planned tree of vclk on the global route: leaf arrivals 340.7 to 426.5 ps at the slow corner after the branches were padded again (30 fewer pads above the leaves), target 389.5 ps, pad delay 29.9 ps; 214 pads added, 229 removed.
    [INFO FLW-0996] Planned tree of vclk after the branch and leaf pass on the global route: leaf arrivals 376.0 to 432.6 ps at the slow corner (late, 897 leaves); against the balance's expectation -8.4 to +31.0 ps, median +8.4 ps.
    [INFO FLW-0990] Planned tree of vclk on the global route: leaf arrivals 376.0 to 432.6 ps at the slow corner, target 416.6 ps, pad delay 29.5 ps; 497 pads added, 1 removed.
    [INFO FLW-0994] Planned tree of vclk on the global route: 14 SRAM clock buffers, the latest 60.5 ps ahead of the target, 8 pads ahead of them (bound 85.0 ps ahead of the target).
    [INFO FLW-0996] Planned tree of vclk after the leaf pass on the global route: leaf arrivals 398.9 to 430.5 ps at the slow corner (late, 897 leaves); against the balance's expectation -13.6 to +3.2 ps, median -2.6 ps.

Taking 30 pads off above the leaves did not return their delay: the leaves
below them came out up to 31 ps later than expected, about one pad each. The
likely reason, not measured pad by pad: such a pad stands at the end of a
long net, in front of a large node, and taken off, the net ends at the
node's larger input, so the wire's delay stays and the node's edge slows. The
"own latency" of 389.5 ps (arrival less every pad above at the pads' median
delay) is therefore a floor that the tree cannot reach by taking pads off.
The leaf pass, on the measured tree, then set its target at 416.6 ps (late),
against 420.9 ps for the leaves alone on run 24's global route (the dry run
of ``clock_balance.rst``): 4 ps gained in the latest leaf, and the leaves'
spread down from about 80 ps to 31.6 ps.

Run 26's global-route step
==========================

The global-route step started from the balanced tree. Its global route took
33.8 minutes (0 overflow, 830,202 um, 2,559 clock nets against 2,100 before
the balance, and many more of the router's extra iterations than run 24's 7.5
minutes). ``repair_design`` then inserted 74 buffers on 40 nets, and the
legalization after it stopped::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire16984
    [ERROR DPL-0036] Detailed placement failed.

The step was run twice more: first with the region rule naming the cells
that it moves out of the fence (and preferring places off the macros for
them), then with a retry in the legalization wrapper that first moves any
cell standing over a macro beside it. The
three always-on cells that the region rule moves out of the fence before
legalizing (``FLW-0952`` now names them and their new places:
``u_smooth/g_clock_gate[17].u_clock_gate/wire16972`` to (177.4, 92.1),
``wire16980`` to (138.2, 182.2), ``wire16990`` to (201.3, 92.1)) do not
include the failing buffer, and at the failure no movable cell stood over a
macro. The flow writes no database when legalization fails, so the buffer's
place was not read, and the cause was not found. Run 24's global-route step legalized its repair
without a failure. The retry and the preference were taken out again; the
naming of the moved cells stays.

After this record, one more run of the step, with the failed state saved by
an uncommitted edit, gave ``dpl_failed.odb``. There ``wire16984``, a BUFx12
that ``repair_design`` put on a long net (from ``wire16985`` at (12.5, 138.2)
to a register at (85.1, 218.4)), has its origin at (5.562, 224.640) um: on
the core's top edge, wholly above the last row. The legalizer alone failed on
it again; with the cell moved two rows down, and again with the guard that
now runs ahead of every legalization (``legalize_core_outsiders``), it
legalized, 32.0 um away (run record, Run 27: the routing cleanup on the
routed ECO). The step was not run again with the guard.

Results and what follows
========================

Run 26 has no database past the tree step and no figure at global routing
or later. What it showed, on the global route at the end of the tree step:

- the branch pads that the tree step put on placement estimates are not what
  holds the latest leaves late: taken off, 30 of them returned little of
  their delay, so the leaves' target came down only from 420.9 to 416.6 ps
  (late arrivals), while their spread fell to 31.6 ps (run 24 at global
routing: 63.8 ps of skew in the clock script's midway figures);
- the latest leaves (430.5 ps late after the leaf pass) have no pad left on
  their own chain, so the insertion is set by the tree's own latest
  branches, the gated ones first (run 24: a gate whose net reaches tile
  buffers up to 93 um away, 68 ps in the gate and 68 ps in the tile buffer);
- one stage fewer, with taps on 56 um tiles (probe p11), was later on the
  tree step's estimate and failed its legalization.

``CLOCK_GRT_BALANCE`` stays 0 and the insertion budget stays missed at run
24's 384.2 ps. The next attempt has to make the latest branches themselves
faster, for example a clock gate of its own for each group of tiles that a
wide gate drives, or stronger drivers at the top of the gated branches,
judged with ``make clock-paths`` at global routing.

Probe p11: taps at H-tree level 2
=================================

``CLOCK_PLAN_TAP_LEVEL = 2`` (new, default 3) puts the taps at the centres of
56 x 56 um tiles, which takes one buffer stage out of every branch: five
stages from the trunk to the port's registers, and the clock gates of two
levels hang on level-0 drivers that the trunk's net feeds. Variant ``p11``,
the tree step alone on run 24's placement (7 threads on cores 8 to 14,
beside run 26), printed on its estimate::

    [INFO FLW-0983] Planned tree of vclk: 5739 registers on the port under 14 taps and 0 level-2 buffers, 33 clock gates, 19 H-tree buffers, 39 nets at twice the spacing, 5 buffer stages from the trunk to the port's registers; ...
    [INFO FLW-0987] Planned tree of vclk before the tree pass: leaf arrivals 318.0 to 473.5 ps at the slow corner (estimate).
    [INFO FLW-0988] Planned tree of vclk balanced with 813 BUFx4_ASAP7_75t_L: leaf arrivals 427.6 to 463.0 ps at the slow corner (estimate).

against 309.9 to 444.1 and 413.9 to 445.4 ps for run 24's six stages: on
this estimate, with every clock wire on M5, the stage saved is lost again on
the longer and more loaded nets of the larger tiles and of the gates hung on
the trunk's net. The probe was not routed, so its figures at global routing,
where the nets above the leaves use M6 and M7, are not known. The step's
repair then added
6,922 hold buffers (run 24: 5,070) and its legalization failed (DPL-0036 on
30 registers beside ``u_ml_bwd``'s SRAM write pins), so the probe stopped
there. Taps stay at level 3.
