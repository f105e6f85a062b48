=========================================
Placement run 3: first complete placement
=========================================

Run 3 of variant ``main`` was the first to reach a placed database, at the
first outline (core 222.0 x 220.1 um). The floorplan and region checks
passed::

    PASS utilization                  51.4% of 22292 um2 free of macros (plan 53%), cells 11464 um2, core 221.99 x 220.05 um
    PASS zone west                    51.5% (3878 of 7530 um2, x 2.2-87.1 y 2.2-222.2)
    PASS zone middle                  50.5% (3808 of 7533 um2, x 87.1-172.2 y 2.2-222.2)
    PASS zone east_south              62.5% (2862 of 4577 um2, x 172.2-224.2 y 2.2-90.2)
    PASS zone region                  34.5% (916 of 2652 um2, x 172.2-224.2 y 90.2-222.2)

The placed cell area set the new outline (see the outline record).

Timing constraints after the scan swap
======================================

The first timing report put the worst slack at -9.3 ns, on paths that the
crossing bound should never have touched::

    Endpoint: pm_sw_rst_ack (output port clocked by pm_clk)
    Path Group: path delay
                          800.0  800.0   max_delay
                         -10000.0 -9200.0   output external delay
                                -9346.6   slack (VIOLATED)

The crossing exceptions then named the synchronizers' first flops. The scan
swap rebuilds every flop under its own name, and OpenSTA drops a destroyed
instance from an exception, so the written ``2_floorplan.sdc`` held
``set_max_delay 800 -from [get_clocks vclk]`` and the same from ``pm_clk``,
and ``set_false_path -hold`` from each whole clock. Every path of both clocks
was bounded by 800 ps without its clock latency, and no hold was checked
after the floorplan. The crossing constraints now bound the paths between
the two clocks instead of naming flops. ``floorplan.tcl`` also writes the
exceptions before and after the swap and stops the flow if they differ. Fed
the old crossing constraints, it stops as it should::

    [ERROR FLW-0903] The scan swap changed an exception: set_max_delay -ignore_clock_latency\     -from [get_clocks {vclk}]\     -to [list [get_cells {u_pm_if/u_iso_ack_sync/meta$_SDFF_PP1_}]\ ...

Test controls
=============

With the source constraints, 12,700 of 13,750 failing endpoints were scan
enable pins. The flow's constraints leave ``scan_en`` and ``scan_mode`` free
so that repair sees the shift paths' hold, and so they were timed at vclk
with 40% of the period as input delay, into a tree of 13,114 loads (worst
-271 ps at a scan enable pin, and -957 ps into the pm_clk registers across
asynchronous clocks). Neither input changes at speed in any mode. The flow's
constraints now give their setup 11 vclk periods, within the 10 ns shift
clock, and keep their hold on the launch edge. The modes' own constraints
are unchanged.

Functional timing
=================

On the data pins, the placement missed the clock by far more than placement
or repair can recover:

====================  ========================================  ==========  ===========
endpoint unit         worst path                                slack (ps)  failing
====================  ========================================  ==========  ===========
u_smooth              u_median stage_tag > u_ml_fwd > window    -315        108
u_ingress             in_valid port > ing_vec                   -230        281
u_ml_fwd              u_median stage_tag > saved6               -229        141
u_median              u_ingress ing_tag > window                -195        180
u_ml_bwd              u_median stage_tag > address_q            -184        141
u_consistency         u_smooth smo_tag > fill_buffer            -93         40
u_ib_bwd              u_ingress ing_tag > address_q             -59         128
u_egress              u_smooth smo_tag > clock gate enable      -32         2
u_ib_fwd              u_ingress ing_tag > saved7                -19         48
====================  ========================================  ==========  ===========

The worst path has 18 gate stages and 5 placement buffers: one tag register
of the median fans out to the median-row buffer's write and prefetch control
and on to the smoothing window in the same cycle. The ingress decodes
``in_valid`` through five gates before its first register, so the beat is not
registered at the west edge as the plan assumes. These paths need RTL
changes and were passed on with their start, end, stages and units. Setup
WNS was -315.2 ps, TNS -122.4 ns and hold WNS -12.6 ps (before the tree, at
the fast corner).
