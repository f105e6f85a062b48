===============================================
Clock tree runs 11 and 12: SRAM clocks and hold
===============================================

Both runs built the tree on the placed database of run 10 (RTL 77aab9b) with
``clock_tree_synthesis`` on BUFx12 (LVT), the clock wires estimated on M5,
and timing repaired once the constraints were read against the built tree.
The tree builder found 36 clock nets: ``vclk`` with 5,739 registers on its
own tree, 24 clock gates each with a subtree (30 to 1,269 registers), and
``pm_clk`` with 8 registers. It built 605 buffers for the ungated registers
at a depth of 7, and 23 delay buffers to balance the gated branches.

Run 11: SRAM clocks on the leaves
=================================

The SRAMs' clock pins were taken off the clock before the tree was built, and
each was joined to the nearest leaf of the registers' tree afterwards, 3.5 to
9.8 um from its driver. Setup repair went from -58.8 ps to -5.0 ps. Hold
repair then needed far more buffers than the block could hold::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15131 hold buffers.
    [INFO DPL-0035]  u_ib_bwd/u_ram0/hold11405
    [ERROR DPL-0036] Detailed placement failed.

The failed cells crowded the pin edges of the line-buffer macros. A probe of
the same tree before repair (fast corner, endpoints below the 10 ps margin of
that run) showed why:

==================  =========  ===========
endpoint            count      worst (ps)
==================  =========  ===========
scan input (SI)     3,531      -51.9
SRAM data (wd_in)   2,417      -42.1
data (D)            2,310      -22.3
SRAM address        109        -26.6
SRAM ce, we         27         -22.6
==================  =========  ===========

Every SRAM input comes straight from a register and the SRAM's typical-only
view asks for 50 ps of hold, so with the SRAM clocked with its registers each
of 2,500 pins needed four or five buffers. The registers' clock arrival at the
fast corner spread from 243 to 284 ps on the ungated tree and from 231 to
275 ps on the gated branches.

Two ways of clocking the SRAMs earlier were probed on the same tree:

==============================================  ==========  ==========  ===========
SRAM clock                                      SI worst    D worst     wd_in below
                                                (ps)        (ps)        margin
==============================================  ==========  ==========  ===========
nearest leaf (run 11)                           -51.9       -22.3       2,417
pin on the net three levels up, 13 to 81 um     -124.0      -116.0      1,118
own BUFx12 fed three levels up                  -51.9       -21.6       502, worst +1.2
==============================================  ==========  ==========  ===========

The SRAM clock pin is 25 fF, about 40 register clock pins. Hung directly on an
upper net with a long wire, it slowed every leaf below that net by up to 70 ps
and broke hold elsewhere. Behind a buffer of its own, the SRAM is clocked about
two levels ahead of its registers while the tree keeps its balance.

Run 12: SRAMs behind their own buffers
======================================

``flow/cts.tcl`` gives each SRAM a BUFx12 beside its pin edge, fed from the
net of its tree three levels above the leaves that has a pin nearest to the
SRAM (5.9 to 44.4 um away). The six region SRAMs are fed from the region's
subtree below its clock gate, and their buffers join the switched group. The
hold margin was lowered from 10 to 5 ps, on top of the 8 ps hold uncertainty
of the constraints.

==========================  ===============  ===============
                            run 11           run 12
==========================  ===============  ===============
setup WNS after repair      -5.0 ps          +0.2 ps
hold buffers                15,131           5,407
area added by hold repair   2.9%             1.0%
legalization                failed           passed
wall time of the step       16 min (failed)  7 min
==========================  ===============  ===============

The tree's buffers and the region: 160 cells joined the switched group (the
region's subtree and the SRAM buffers) and 37 always-on tree buffers that the
builder had dropped inside the fence were moved just outside it before
legalization. Read after the step with the flow's constraints and parasitics
estimated from placement::

    vclk   slow: 13,309 registers, clock arrival 390.6 to 486.1 ps, mean 446.6 ps
    vclk   fast: 13,309 registers, clock arrival 218.7 to 284.9 ps, mean 253.2 ps
    pm_clk slow: 8 registers, 57.1 ps; fast 32.7 ps
    setup WNS -1.8 ps at slow, hold WNS +4.7 ps at fast
    90,411 instances, 38,941 um2 with macros, taps and tree

The spread of 95 ps at the slow corner is the tree builder's coarse balance of
the gated branches against the ungated tree, together with the 37 buffers
moved out of the fence. It is left as it is in this first pass and is read
again on the routed database.

Global routing of run 12
========================

Global routing (M2 to M7, the platform's 25% adjustment) left no overflow::

    Layer   Resource   Demand    Usage (%)   Overflow
    M2      643724     234744    36.47%      0
    M3      884458     357155    40.38%      0
    M4      680822     151915    22.31%      0
    M5      935271     142019    15.18%      0
    M6      852038      56612     6.64%      0
    M7      912653      34305     3.76%      0
    Total wirelength: 707530 um, 85,088 nets

With global-route parasitics, setup read -22.1 ps on 132 endpoints before
repair and +0.1 ps after it (97 cells resized, 8 buffers). Hold repair added
199 buffers to reach the 5 ps margin. Pin access took 13 of the step's 22
minutes.
