====================================================
Placement runs 6 to 8: the outline and fence at rest
====================================================

Run 6 placed RTL 1835b9b (line-buffer reads from the hold register only)
with the flow of 0b5be48: core 224.5 x 224.1 um, fence 52.0 x 132.3 um with
its south edge on a ground rail. The whole flow from a clean build folder to
the placed database took 23.8 minutes on 8 threads.

Every check of ``make flow-check`` passed on the placed database::

    PASS utilization                  48.8% of 23760 um2 free of macros (plan 53%), cells 11597 um2, core 224.53 x 224.10 um
    PASS zone west                    49.6% (4043 of 8158 um2, x 2.2-88.4 y 2.2-226.3)
    PASS zone middle                  49.0% (4002 of 8162 um2, x 88.4-174.7 y 2.2-226.3)
    PASS zone east_south              55.1% (2631 of 4774 um2, x 174.7-226.7 y 2.2-94.0)
    PASS zone region                  34.5% (921 of 2666 um2, x 174.7-226.7 y 94.0-226.3)
    PASS fence                        EXCLUSIVE, 52.00 x 132.30 um at the north-east corner, south edge on a VSS rail
    PASS grid VDD_SW                  connected, 6755 pins
    PASS grid VSS                     connected, 84577 pins
    PASS region outputs clamped       6137 nets driven from the region, 0 unclamped loads on VDD

====================  =============  =============  =============
zone                  run 3          run 6          limit
====================  =============  =============  =============
west                  51.5%          49.6%          65%
middle                50.5%          49.0%          65%
east column, south    62.5%          55.1%          65%
region                34.5%          34.5%          65%
whole core            51.4%          48.8%          53% final
====================  =============  =============  =============

With 10% for the tree and repair the whole core comes to 53.7% (12,757 um2),
against the 12,610 um2 of the outline record, because this RTL places 1.2%
more cell area than the first.

Timing
======

At the slow corner the placement misses the clock by 224 ps on 168
endpoints, all in the smoothing window (73) and the median window (95)::

    Startpoint: u_ml_fwd/lane[0]$_DFF_P_
    Endpoint: u_smooth/window[0][32]$_DFFE_PP_
      40.63   98.30 ^ place10119/Y (BUFx6f_ASAP7_75t_R)
      72.73  171.03 ^ u_ml_fwd/place10118/Y (BUFx6f_ASAP7_75t_R)
      ...
      27.18  579.62 v _409_/Y (AND2x2_ASAP7_75t_L)
      ...
            -224.35   slack (VIOLATED)

The lane register of the median-row buffer drives a 240-bit word select
through a buffer tree of about 210 ps, and the selected lane then passes the
direction multiplexer and ten levels of the window's logic in the same cycle.
The input-row buffer's lane register feeds the median window in the same way
(-67 ps). Both paths were passed on for an RTL change.

====================  ==========  ==========  ==========  ==========  ==========
                      run 3       run 5       run 6       run 7       run 8
====================  ==========  ==========  ==========  ==========  ==========
RTL                   48f0a44     f94add0     1835b9b     98f1509     77aab9b
setup WNS             -315.2 ps   -307.0 ps   -224.4 ps   -104.3 ps   -165.9 ps
setup TNS             -122.4 ns   -23.1 ns    -7.4 ns     -5.6 ns     -2.8 ns
failing endpoints     1,069       249         168         147         55
hold WNS (fast)       -12.6 ps    -12.6 ps    -12.4 ps    -12.6 ps    -12.5 ps
cell area             11,311 um2  11,421 um2  11,404 um2  11,424 um2  11,531 um2
SLVT cells            0           0           0           0           0
====================  ==========  ==========  ==========  ==========  ==========

Run 7 placed RTL 98f1509, whose line-buffer outputs form one AND-OR tree
under selects registered a cycle ahead. Every check of ``make flow-check``
passed again (zones 49.7, 49.1, 55.7 and 33.8%). Its worst path runs from
the ingress tag register through the median's window-edge compare (seven
levels) and a NAND gate with a two-level buffer tree into the window's
multiplexers (-104 ps). The smoothing window's worst is -87 ps, from the
median-row buffer's above-row select.

Run 8 placed RTL 77aab9b, which decodes the median window's edges a cycle
ahead, and passed every check. The median is clean but for one endpoint, and
TNS halved to -2.8 ns on 55 endpoints, yet the worst path is now in the
smoothing divider (-166 ps). Its start flop stands at (221, 15) um and its end
flop at (177, 17) um, while the gates between them were placed at x = 130 to
138 um in the forward median-row channel, so about 370 ps of the path is
wire and buffers::

    Startpoint: u_smooth/u_divider.g_component[1].first_remainder[17]$_DFF_P_
    Endpoint: u_smooth/u_divider.g_component[1].g_stage[18].g_register.held_remainder[20]$_DFF_P_
     131.41  322.37 ^ place8055/Y (BUFx2_ASAP7_75t_R)
            -165.88   slack (VIOLATED)

The first remainder is read 18 stages after it is made, so its cone is pulled
between both ends of the divider.

Time by step on 8 threads: synthesis 5.9 minutes, database and floorplan
3.1, global placement without pins 2.1, pins 0.4, global placement 7.9,
repair 1.2, detailed placement 2.8. Hold is read before the clock tree and
the routing congestion was not judged (routability mode is off and nothing
was routed).
