=========================================
mvpp motion-vector post-processor
=========================================

The motion-vector post-processor (mvpp) cleans the forward and backward
motion-vector fields of an 8K frame-rate converter before they reach the
interpolator. Vectors arrive on a 4x4-pixel block grid, one per cycle of
``vclk`` (1.188 GHz, the 8K120 pixel rate at four pixels per clock). Each field
passes a cost-weighted vector median and an edge-preserving smoothing filter.
Forward vectors are then checked against the smoothed backward field and leave
with a 2-bit confidence class.

The block is flat and is implemented in ASAP7 with OpenROAD-flow-scripts. It
contains eight ``fakeram7_256x256`` line-buffer macros and six
``fakeram_256x64`` coarse-row macros. The consistency check (instance
``u_consistency``) and its six macros sit on a switched supply, ``VDD_SW``,
which the power manager turns off in low-latency game mode.

Ports and registers are listed in the interface description (doc/interface.rst).
This document gives the function, the stream protocol, the timing of every
visible event and the physical plan.

Data flow
=========

.. code-block:: text

   in_data -> ingress -> median window -> median (8) -> smoothing window
              |  ^            ^                |              ^
              v  |            |                v              |
          input-row buffers (IB)          median-row buffers (ML)

   -> smoothing (9) -> consistency (6, VDD_SW) -> clamps -> egress -> out_data
                    \-> alignment delay (6, VDD) ---------/

Each direction has its own pair of input-row buffers and its own pair of
median-row buffers, so the block holds two rows of input vectors and two rows of
median output per direction. The median, smoothing and consistency pipelines
are shared by both directions, which alternate row by row.

Vector format
=============

A vector is 30 bits, in the same order in the ingress beat, the line buffers
and the egress word.

========  ==========  =======================================
bits      field       encoding
========  ==========  =======================================
10:0      ``mv_x``    signed quarter-pel, -1024 to 1023
21:11     ``mv_y``    signed quarter-pel, -1024 to 1023
29:22     cost        unsigned match cost, lower is better
========  ==========  =======================================

The L1 distance of two vectors is ``d(a, b) = |a.x - b.x| + |a.y - b.y|``,
from 0 to 4094.

Window and edges
================

Both filters use a 3x3 window around the centre block (x, y). Its nine
positions are numbered in a fixed order, which is also the order in which
median candidates are taken.

=====  =========  ============
k      (dx, dy)   position
=====  =========  ============
0      (0, 0)     centre
1      (0, -1)    north
2      (-1, 0)    west
3      (+1, 0)    east
4      (0, +1)    south
5      (-1, -1)   north-west
6      (+1, -1)   north-east
7      (-1, +1)   south-west
8      (+1, +1)   south-east
=====  =========  ============

At the field's edges the window replicates the nearest block: position
(x + dx, y + dy) reads block (clamp(x + dx, 0, W - 1), clamp(y + dy, 0, H - 1)),
where W is the row length and H the field height.

Vector median
=============

The median works on input vectors. Each position k of the window has a weight
from its cost c_k and the median cost shift ``MCS``::

   w_k = 16 - min(15, c_k >> MCS)                      (1 to 16)

The score of candidate i is its weighted distance to the eight other
positions::

   score_i = sum over j != i of  w_j * d(v_i, v_j)     (0 to 524,032)

Candidates are positions 0 to N - 1 of the window order, where N is the RTL
parameter ``MEDIAN_CANDIDATES`` (5 to 9). The scores always sum over all eight
other positions, whatever N is. The best candidate b has the lowest score. On
equal scores the lower position number wins, so the centre is kept on a tie.

The centre is replaced when it lies beyond a cost-scaled distance from the
best candidate. With the median threshold ``MT`` and the centre's cost c_0::

   T = (MT * (256 - c_0)) >> 8
   replaced = (b != 0) and d(v_0, v_b) > T

A replaced centre takes both the vector and the cost of candidate b. Otherwise
the median output is the centre's vector and cost.

Smoothing
=========

The smoothing filter works on the median output field, with the same window
and edge rule. With the smoothing cost shift ``SCS`` and difference shift
``SDS``::

   a_k = 16 - min(15, c_k >> SCS)                      (1 to 16)
   e_k = 16 - min(15, d(m_k, m_0) >> SDS)              (1 to 16)
   w_k = a_k * e_k                                     (1 to 256)
   S   = sum of w_k                                    (9 to 2,304)
   NX  = sum of w_k * m_k.x
   NY  = sum of w_k * m_k.y

Each component is the weighted mean, rounded to the nearest quarter-pel with
halves away from zero::

   x = sign(NX) * floor((2 * |NX| + S) / (2 * S))

and likewise y from NY. The result lies in -1024 to 1023. The smoothed cost is
the median cost of the centre, c_0. Because the centre always has e_0 = 16,
vectors that differ strongly from the centre get little weight, so motion edges
survive.

Consistency check
=================

The check compares each smoothed forward vector with the smoothed backward
field at the place the forward vector points to.

Coarse field
------------

The smoothed backward field is summed on a coarse grid of 16x16 pixels, that
is 4x4 blocks. The coarse cell (X, Y) holds ``SX = sum of x`` and
``SY = sum of y`` over blocks 4X to 4X + 3 and rows 4Y to 4Y + 3, each as a
15-bit two's-complement number. Its average is ``(SX >>> 4, SY >>> 4)``, an
arithmetic shift that rounds toward minus infinity.

Target
------

For the forward output block (x, y) with smoothed vector (fx, fy), in
quarter-pel, the target is::

   TX = 16 * x + 8 + fx        CX = TX >>> 6
   TY = 16 * y + 8 + fy        CY = TY >>> 6

The block's own coarse row is c = y >> 2. The vector is checked only when all
of these hold:

* 0 <= CX < W / 4 and CY >= 0,
* ``|CY - c| <= 2``,
* coarse row CY of the current frame is valid (see below).

Otherwise its class is 0 (unchecked). A target beyond the field's last coarse
row is never valid, so the field height needs no separate test.

Class
-----

For a checked vector with the coarse average (bx, by)::

   occluded = |fx + bx| + |fy + by| > OT

where ``OT`` is the occlusion threshold. An occluded vector has class 1.
Otherwise the class is 3 when the vector's cost is at or below the confidence
cost ``CC``, and 2 when it is above. Backward vectors always have class 0.

========  ===================================
class     meaning
========  ===================================
0         unchecked (also every backward vector and every clamped vector)
1         occluded
2         consistent
3         consistent, with cost at or below ``CC``
========  ===================================

Coarse-row buffers and validity
-------------------------------

Six ``fakeram_256x64`` macros each hold one coarse row, as 240 words of two
coarse cells (2 x 2 x 15 bits). Coarse row Y is held by macro Y mod 6. While
forward output row s (c = s >> 2) is checked, the six buffers hold coarse rows
c - 2 to c + 2 and coarse row c + 3, which the backward row of the same
block-row period is filling. A fetch therefore never meets a write on one macro.

A coarse row is filled by its four backward output rows. The first of them,
row 4Y, writes each word plainly. Rows 4Y + 1 to 4Y + 3 read the word, add their
four blocks per cell and write it back. Coarse row Y becomes valid when the last
word of row 4Y + 3 is written, provided that all four rows were averaged after
the region's reset last ended, starting with the plain write of the first word
of row 4Y. A coarse row whose fill began before or during the reset stays
invalid until it is filled again, because a read-modify-write onto a word that
held an unknown value while the region was off gives an unknown value. The
first block of a backward field (output row 0, column 0) marks every other
coarse row invalid, so no fetch reads the previous frame.

Stream protocol
===============

Beats
-----

The ingress takes one 40-bit beat per cycle when ``in_valid`` is high. There
is no backpressure. Bit 39 selects a vector beat (0) or a configuration beat
(1).

========  =========================================================
bits      vector beat
========  =========================================================
29:0      vector and cost
34:30     row index modulo 32
35        first block of the row
36        last row of the field
37        first row of the field
38        direction (0 backward, 1 forward)
========  =========================================================

========  =========================================================
bits      configuration beat
========  =========================================================
31:0      data, right-aligned
38:32     register address
========  =========================================================

Rows and fields
---------------

Rows arrive whole, one direction at a time, in column order, with idle cycles
allowed between beats. A row is W beats long. Its first beat carries bit 35,
and bits 30 to 38 of that beat define the row. Bits 30 to 34 and 36 to 38 of
later beats are not read. The row index is checked against the block's own row
count.

A field is a sequence of rows of one direction, from a row with bit 37 (row 0)
to a row with bit 36 (row H - 1). Field heights H are multiples of 4 from 16 to
1,080. A frame is one backward field and one forward field. The backward field
leads: backward row r + 12 and forward row r are sent in the same block-row
period, in either order, so backward rows 0 to 11 are sent before forward row 0.
The next frame's backward field starts only after the forward field, including
its flush rows, has ended. The consistency result is specified only for streams
that keep this order. A frame starts with the first row of a backward field.

Flushes and required idle time
------------------------------

Both filters need the block to the right and the row below. The block
therefore flushes each row and each field itself, in cycles that the source
must leave idle.

* After the last beat of a row, in cycle t, the next two cycles (t + 1 and
  t + 2) are the row's flush cycles. The next beat may come in cycle t + 3.
* After the last row of a field, the two flush cycles are followed at once by
  two flush rows, each of W slots and two flush cycles, in cycles t + 3 to
  t + 2W + 6. The next beat may come in cycle t + 2W + 7.

A vector beat in a required idle cycle is a protocol error. Configuration
beats may be sent in these cycles, because they make no slot. Output row y of a field
is produced while input row y + 2 arrives, so flush row 1 produces output row
H - 2 and flush row 2 produces output row H - 1.

With W = 1,920 a row takes 1,922 cycles, so a block-row period with both
fields' rows takes 3,844 cycles, and the densest period with a field end (one
row, two flush rows and the other field's row) takes 7,688 cycles. Both fit
the 8,800-cycle period of 8K at 120 frames per second.

Settings
--------

Configuration beats write shadow registers. The row length takes effect at the
next frame: the first beat of a backward field's first row loads it. The
other settings take effect at the next input row.

At the first beat of every input row, the block copies the shadow registers and
the frame's row length into the next of three setting banks, and the row's slots
carry the bank number through the pipeline. Each unit reads the bank of the slot
that it is working on. Median row m therefore uses the bank of input row m + 1,
and output row y is smoothed and checked with that of input row y + 2, whatever
is written later. The two flush rows of a field use the bank of the field's last
input row, so a configuration beat sent during a field-end flush takes effect at
the next input row. Three banks are needed because with W = 16 a row's last slot
is still in the pipeline when the second row after it starts.

Protocol errors
---------------

Each of the following sets the sticky ``out_error``, which only ``rst_n``
clears. The block then goes on as stated.

=====  ===============================================================  ==============================
code   condition                                                        what the block does
=====  ===============================================================  ==============================
P1     vector beat in a required idle cycle                             drops the beat
P2     configuration beat while a row is open                           drops the beat
P3     vector beat without bit 35 while no row is open                  drops the beat
P4     vector beat with bit 35 while a row is open                      drops the beat
P5     configuration beat to an undefined address, or with data         drops the beat
       outside the register's legal range
P6     row index differs from the block's row count modulo 32           takes its own count
P7     first row (bit 37) while a field of that direction is open,      starts the new field. An
       or a backward first row while a forward field is open            open field of that direction
                                                                        ends without flush rows, and
                                                                        an open forward field stays
                                                                        open.
P8     first beat of a row of a direction with no open field, without   takes the row as row 0
       bit 37
P9     last row (bit 36) on a row that leaves the field height not a    ignores bit 36; the field
       multiple of 4 or below 16                                         goes on
P10    a row with index 1,080 or more                                   processes rows up to 2,047,
                                                                        but forward rows sent after
                                                                        backward row 2,050 are
                                                                        unchecked. Later rows of the
                                                                        field give outputs that are
                                                                        not specified.
=====  ===============================================================  ==============================

A row is open from its first beat to its W-th beat. ``out_error`` rises at
the latest in cycle t + 2 for an offending beat in cycle t. A backward field
that P8 opens is a frame start, like one opened by bit 37.

Egress
======

Every input slot of rows 2 to H + 1 and columns 2 to W + 1 (flush slots
included) produces one output, in input order, for output block
(x - 2, y - 2). The egress word ``out_data[40:0]``, qualified by
``out_valid``:

========  =========================================================
bits      field
========  =========================================================
29:0      smoothed vector and cost
31:30     class
36:32     output row index modulo 32
37        first block of the row
38        last row of the field
39        first row of the field
40        direction
========  =========================================================

The tags describe the output block and have the meaning of the ingress tags.

Latency
=======

The latency is counted from the input beat that completes an output's
smoothing window, input (x + 2, y + 2) for output (x, y), or from the flush
slot that stands for it, to the output. A beat with ``in_valid`` high in cycle
t gives its output with ``out_valid`` high in cycle t + 30, through 30 register
stages. A flush slot counts from the flush cycle that it fills, as defined under
flushes and required idle time. The latency is fixed, and the same in both
functional modes. The stages are:

=================  ======
unit               stages
=================  ======
ingress            2
median window      1
median             8
smoothing window   1
smoothing          11
consistency        6
egress             1
total              30
=================  ======

The first ingress stage registers ``in_valid`` and ``in_data`` as they arrive,
because the source's output delay leaves too little of the cycle for any
decode. The line buffers, the smoothing window, the consistency stages and the
egress decode each slot's control a cycle ahead, from the tag that enters the
stage before theirs, and keep the result in registers next to the logic that
uses it.

The vector lane runs beside the consistency stages in an alignment delay on
VDD, and meets the class at the egress register. The class lane passes the same
registers whether the region is on or clamped.

Clocks, resets and modes
========================

Clocks
------

=========  ==============================  ===================
clock      period                          source
=========  ==============================  ===================
vclk       841.7 ps (1.188 GHz)            port ``vclk``
pm_clk     20 ns, asynchronous to vclk     port ``pm_clk``
scan       10 ns on both clock ports       tester
=========  ==============================  ===================

No flip-flop has an asynchronous reset, because ASAP7's scan flip-flops have
none. ``rst_n`` and ``pm_rst_n`` pass two flip-flops of their own domain and are
used as synchronous resets. Every crossing between the domains is a two-flop
synchronizer behind the wrapper ``mvpp_sync``.

Resets
------

The vclk domain is in reset while its synchronized reset is active: it is
released at the second rising edge of ``vclk`` at which ``rst_n`` is sampled
high, and the first beat that can be accepted is the one sampled at the third.
Beats before it are ignored. The pm_clk domain follows the same rule with
``pm_rst_n`` and ``pm_clk``.

=================  ==========================================================
reset alone        effect
=================  ==========================================================
``rst_n``          Every vclk register takes its reset value: settings return
                   to their reset values, no row or field is open, the pipeline
                   is emptied (``out_valid`` low, also after a reset of one
                   cycle), ``out_error`` is cleared, the
                   clamps close and the region is held in reset with every
                   coarse row invalid. The isolation and domain-reset requests
                   read as requested until the synchronizers carry the pm_clk
                   registers' values again, so the clamps open only once a low
                   ``pm_iso`` has been sampled after the reset. The source must
                   start a new frame.
``pm_rst_n``       The pm_clk registers request isolation and the domain reset.
                   The vclk domain applies both requests as below: the region is
                   reset, its coarse rows become invalid, and isolation is taken
                   at the next row start or at once when the block is empty.
                   The acknowledges are not reset and keep reporting the vclk
                   registers, so ``pm_iso_ack`` reads 1 only once the clamps
                   are closed and ``pm_sw_rst_ack`` reads 0 only while the
                   region is held in reset. After the reset the pm_clk
                   registers sample the ports again.
``pm_sw_rst_n``    The region is held in reset while the synchronized request
                   is low. Every slot that is in the consistency stages during
                   a reset cycle leaves with class 0. Vectors, costs and tags
                   are not affected. Coarse rows refill as stated above, so
                   forward vectors are unchecked until the rows that they
                   target are valid again. Coarse row Y becomes valid after a
                   release when the first rising edge of ``vclk`` after the
                   ``pm_clk`` edge that takes the release comes at most 19
                   cycles after the edge that samples backward input beat
                   (2, 4Y + 2), the beat that completes output block (0, 4Y).
                   A later release leaves coarse row Y invalid.
=================  ==========================================================

Power-manager port
------------------

``pm_iso`` and ``pm_sw_rst_n`` are sampled by pm_clk registers, which reset to
isolation requested (1) and domain reset requested (0). Each request passes a
synchronizer into vclk, whose flip-flops reset to the same requested values.

The domain reset is applied as soon as it arrives in vclk. Isolation is applied
at a row boundary. At the first slot of every input row and flush row the
synchronized ``pm_iso`` is copied into the row's slots; the clamp enable takes
that value when the row's first output reaches the clamps. An input row that
produces no output (rows 0 and 1 of a field) changes nothing. The clamps
therefore switch exactly between two output rows. When no row or flush is open
at the ingress and no slot is in any stage from the ingress to the egress
register, both included, the clamp enable takes the synchronized request at
once, so an idle stream never stalls the power manager.

``pm_iso_ack`` is the clamp enable and ``pm_sw_rst_ack`` is the applied
``pm_sw_rst_n`` (1 when the region runs), each passed back through a pm_clk
synchronizer without a reset. Each therefore shows its vclk register as it was
at the pm_clk edge before last, at all times. ``pm_sw_rst_ack`` also reads 0
while ``rst_n`` holds the region in reset.

The power manager must keep a four-phase handshake on each request: after it
changes ``pm_iso`` or ``pm_sw_rst_n`` it waits until the matching
acknowledge shows the new value before it changes that request again.
Without this, a fast re-entry could read an old acknowledge and switch the
supply off with the clamps open.

Entering game mode:

#. ``pm_iso`` high, then wait for ``pm_iso_ack`` high.
#. ``pm_sw_rst_n`` low, then wait for ``pm_sw_rst_ack`` low.
#. VDD_SW off.

Leaving game mode:

#. VDD_SW on and settled.
#. ``pm_sw_rst_n`` high, then wait for ``pm_sw_rst_ack`` high.
#. ``pm_iso`` low, then wait for ``pm_iso_ack`` low.

Configuration registers stay on VDD, so nothing is reloaded after power-up.

Modes
-----

==============  =============  ===========  =====================  =======================
mode            ``scan_mode``  ``scan_en``  isolation              clocks
==============  =============  ===========  =====================  =======================
func_on         0              0            free, timed            vclk, pm_clk
func_off        0              0            clamp enable held 1    vclk, pm_clk
scan_capture    1              0            open through           vclk, pm_clk at speed
                                            ``scan_mode``
scan_shift      1              1            open through           both at 10 ns
                                            ``scan_mode``
==============  =============  ===========  =====================  =======================

The clamp wrapper gates the clamp enable with ``scan_mode``, so the clamps are
open in both scan modes even though the clamp-enable register shifts with its
chain.

Power intent
============

``VDD_SW`` feeds ``u_consistency`` and its six macros, which are placed in an
exclusive fence with their own grid. ``VDD`` (the same voltage) and ``VSS``
stay up. The clamps are gates on VDD, outside the fence, at every region
output: the 2-bit class and the region's scan output. Each clamp forces its
output to 0, which is class 0 (unchecked) and a quiet scan output. Their enable
comes from the clamp-enable register of the power-manager interface, gated with
``scan_mode``. Every input of the region comes from VDD logic, so no clamp is
needed on the way in.

The UPF hand-off view declares the two domains, the supply nets and the
isolation strategy with the clamps' enable. Cells that the flow adds between
region cells (repair buffers, clock buffers) belong to the region and are
placed inside the fence on VDD_SW.

Design for test
===============

Every flip-flop is replaced by a scan flip-flop of ASAP7 (SDFH, which has only
an inverted output, so chains invert) after synthesis, and stitched by location
into eight chains. No chain crosses a power or clock domain, and no chain ends
on the first stage of a synchronizer.

=======  =========  =======  =====================================
chain    domain     clock    scan ports
=======  =========  =======  =====================================
0 to 5   VDD        vclk     ``scan_in[5:0]``, ``scan_out[5:0]``
6        VDD_SW     vclk     ``scan_in[6]``, ``scan_out[6]`` through its clamp
7        VDD        pm_clk   ``scan_in[7]``, ``scan_out[7]``
=======  =========  =======  =====================================

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``mvpp_clock_gate``, with the test enable on ``scan_en``. Each large unit gates
its wide pipeline registers with one enable that is true whenever the unit holds
a slot, so gating never changes the function. The macros are not scanned.

Floorplan
=========

.. code-block:: text

    north +--------------------------------------------------+-----------------+
          | [IB b]|ch|[IB b]   | [ML b]|ch|[ML b]            | region (fence)  |
          |                                                  | [C]|ch|[C]  x3  |
    west  | ingress, median window and distances,            |  clamps (VDD)   |
    in_*  |   scores, argmin, smoothing window and sums ------> smoothing tail  | east
          | [IB f]|ch|[IB f]   | [ML f]|ch|[ML f]            | delay, egress   | out_*
    south +------------- pm_*, vclk, rst_n, scan_* ----------+-----------------+

The eight tall macros (33.25 x 84 um, pins on M4 along one vertical edge) are
grouped by stage. The input-row pairs (IB) sit at the west end, the backward
pair in the north band and the forward pair in the south band, around the
median window. The median-row pairs (ML) sit in the middle, around the
smoothing window. Each pair is mirrored so that both macros face a channel of
about 14 um that holds their pin registers, prefetch and write assembly, so only
the 40-bit ingress beat and the 30-bit median output travel far. Macros sit
flush with the core edge, since rows shorter than 14 um beside a macro get no
tap cell.

The region occupies the north part of the east column. Its six coarse-row
macros (16.72 x 42 um) stand in two mirrored columns of three, facing an
18.5 um channel that holds the region's logic. The macros of a column stand
1.152 um (24 M4 tracks) apart: abutting, the upper macro's lowest data pin lay
0.58 um above the shared edge, where the router left an M4 spacing violation
in each column (run 13). The south part of the east column is on
VDD and holds the smoothing's last stages, the alignment delay, the clamps
along the fence's south edge and the egress registers at the east edge. Signals
cross the macros on M5 to M7, which the macros do not block.

Utilization is the area of standard cells other than fill and decap over the
core area less the macros' footprints. The outline is close to square at 53%
by that measure, and every zone of the floorplan stays at or below 65% at
placement. The zone table with measured areas is kept in the run records.

The core is 224.532 x 222.480 um (4,158 sites by 824 rows) inside a die of
228.852 x 226.800 um, the outline that the section RTL freeze derives, and
the die area is a goal of the specification's limits. The fence's south edge
lies on a ground rail, which the region shares with the row below it.

Clock tree
==========

``vclk`` is built from a plan (``flow/clock_plan.tcl``) rather than by the
tree builder, whose nine-level tree missed both budgets below (run 21). Every
register, gated or not, sits six cells below the port:

- a BUFx24 trunk buffer at the port, which drives the 142 um to the core's
  centre;
- an H-tree of BUFx24 buffers at the centres of the core, its quarters and
  its sixteenths (levels 0 to 2), each driving the four of the level below;
- taps (BUFx12) at level 3, one in each occupied 28 x 28 um tile, each split
  into copies at the centres of groups of at most six loads, every copy fed
  by the same level-2 node;
- at the leaves, over each cluster of at most 30 registers spanning at most
  20 um, cut from the registers of one clock net and one supply by
  bisection: a leaf buffer (BUFx12) over ungated registers, or a clone of
  the registers' clock gate (ICGx5), with the gate's enable and test enable,
  over gated ones. Each is fed by the tap of its tile.

Every cell of the tree, the balance pads and the SRAMs' clock cells are SLVT.
The flow keeps SLVT out of synthesis and repair, so only the tree uses it.
The enable of a cloned gate is a data net, buffered by the tree step's repair
and held by the clones' setup and hold checks. Clones of the region's gate lie
in the fence on VDD_SW and join the region's group; the H-tree's always-on
buffers are kept out of the fence and out of the macros. The trunk and the
H-tree's levels 0 and 1 are routed at twice the minimum spacing on M2 to M7.
The level-2 nets keep the layers' own spacing, since with the taps split the
global router did not converge with the rule on them (run 29a).

Up to release 1.3 each gate took the place of one H-tree level and drove leaf
buffers of its own. Its branches were the latest, and the balance padded every
other leaf up to them. Gates at the leaves took the latest leaf before the
balance from 444.1 to 397.4 ps on the tree step's estimate, and SLVT a
further 40 to 50 ps (run records, clock gates at the leaves). The clone's
size, the tap's size and the balance window below were chosen for clock
power: the tree of run 29 (ICGx8DC clones, BUFx24 taps, no window) drew
19.6 mW on a placement estimate, and the tree as built now 13.2 mW on the
same placement (run records, clock power).

Equal stage counts still leave the leaves spread by wire lengths and loads
(134 ps on the tree step's estimate in run 22). Each branch whose leaves are
all early is therefore delayed by chains of BUFx4 (about 26 ps each at SLVT)
ahead of its highest node, and then each leaf by what remains, on the tree
step's estimate, to within 12 ps below the latest leaf: the budget is a
spread, and each pad costs clock power. Routing spreads the leaves again, so the routed ECO's first round
repeats the balance on the routed extraction: each leaf gains or loses whole
BUFx4 ahead of it towards the latest arrival that every leaf can reach by
losing the chain of pads directly ahead of it, again to within 12 ps below
it. The pads that the tree step
put ahead of whole branches stay, although routing the nets above the leaves
on M6 and M7 shortens the long gated branches more than the tree step's
estimate, with every clock wire on M5, foresaw. Balancing those branches
again on the routed extraction as well (``CLOCK_ECO_BALANCE = 2``) set the
target 40 ps earlier in run 25, but its hold repair and route failed; run 28
routed it with the route's retries, and after the repairs and routes the
registers stood at 302.5 to 359.0 ps on the ECO's extraction, 25 ps earlier
at the latest but spread over more than the skew budget, so the flow keeps
the leaves' step alone (run records, Runs 24 and 25, and Run 28). Balancing
them on a global route at the end of the tree step instead
(``CLOCK_GRT_BALANCE = 1``), where the global route's hold repair would see
the final tree, showed that those pads are not what holds the latest leaves
late: the 30 pads taken off above the leaves returned little of their delay,
most likely because each stands at the end of a long net in front of a
larger node (not measured pad by pad), and the
leaves' target came down by 4 ps only (run 26, run records, Run 26). The
latest branches themselves set the insertion, and the option stays off.

After the tree, a leaf net whose registers span more than 60 um
(half-perimeter), or whose estimated slew at a register exceeds 55 ps at
SS, is split at the widest gaps between its registers into parts of at most
30 um, each with a copy of the leaf buffer on the same input net, so the tree
keeps its depth (run 13 had leaves of the builder's tree up to 110 um wide).
Clock gates are not leaves, and their nets are never split. Repairs can still
legalize a leaf buffer far from its registers (run 18: 40 um, 77.4 ps at TT),
so the routed ECO moves a leaf buffer that stands more than 10 um from its
registers' centre to that centre, and repairs once more on the extraction of
the new wires.

The SRAMs are clocked ahead of their registers. Each SRAM input is driven
straight from a register, and the SRAM views ask for 50 ps of hold, so an SRAM
clocked with its registers needs four or five hold buffers on each of about
2,500 inputs. Each SRAM instead has a BUFx12 of its own beside its pin edge,
fed from an H-tree level 2 node, which clocks it about one stage early. An
SRAM behind the region's gate has a clone of that gate (ICGx5) in place of
the buffer, fed from an H-tree level 1 node, one stage higher, since the
clone's delay exceeds a buffer's, the more so at FF: fed from level 2, two of
them arrived up to 9 ps after the registers' mean at FF (run 30). The SRAMs
take none of the leaves' pads, so as a last resort the routed balance moves
an SRAM's clock cell one stage up when it stands less than 25 ps ahead of the
registers' mean at SS; done there for four SRAMs, the move made their
quadrant 18 ps later after the leaves' pads had been set (probe e1), which
is why the tree step makes it. ``pm_clk`` drives its
eight registers through its own trunk buffer and one leaf.

The tree is held to two budgets at SS, both taken from the period (841.8 ps
for ``vclk``). Sign-off derates every clock branch that a launch and a capture
register do not share by 5%, so a pair that parts at the root loses a tenth
of the insertion delay. The latest register arrival may therefore be at most
40% of the period (336.7 ps), which keeps that loss near the 25 ps of setup
uncertainty. The spread of register arrivals may be at most 6% of the period
(50.5 ps), since a path from the latest to the earliest branch loses all of
it. ``scripts/check_clock_tree.tcl`` checks both on the sign-off's
parasitics. Run 22's tree meets the spread and misses the insertion: registers
366.1 to 404.2 ps at SS on the sign-off's parasitics, 38.1 ps of spread (run 21's builder tree:
356.3 to 466.9 ps). The 64 ps gained on the latest register is the trunk and
three H-tree levels in place of nine buffer levels; the rest of the gap lies
in the 142 um trunk from the south-edge port and in the H-tree's long wires
on M4 to M7, which twice the width would shorten by about 45 ps (global
route of run 22a) if the router could place it (run records, Run 22: the
clock tree built from a plan).

Power grid
==========

M1 and M2 follow the rows. M5 and M6 strap the logic and reach the macros' M4
pins, M7 joins M6 to M8, and M8 and M9 form the mesh that the bumps feed.
Signals stay on M1 to M7. Bumps sit on a 45 um grid, VDD and VSS in a
checkerboard. The grid is placed so that one bump column runs along the
fence's centre line. Of the three sites over a 132 um fence, the outer two
carry VDD_SW and the centre one VSS, because the region has no other ground
bump within 45 um. Every bump lands on an M9 strap of its own net and is fed
at five points over its 12 um pad (``power.sources`` in the sign-off
configuration, written by ``scripts/power_sources.tcl``).

The region has a grid of its own on VDD_SW and VSS from the rails to M9. The
region's rails are cut from the VDD rails at the fence, and the fence's top
two rows are left empty, so that the region's top rail lies below the core
edge and meets the region's M5 straps. The two grids share VSS, which is
joined in metal on the fence's south edge (M9) and west edge (M8), since
pdngen ends each grid's straps short of the other's.

The static drop may not exceed 2.4% of 0.7 V (16.8 mV) on any supply net at
the workload's power. Run 12's sign-off, split by layer along the path of its
largest current (runs/grid_drop.rst), put 27.6 mV of the worst VDD pin's
34.7 mV in M8, M9 and their vias, and 5.3 mV in the M7 joins. M8 and M9 carry
no signals, so they were made as wide and as dense as the rules allow: 2 um,
their largest width, in pairs 1 um apart (the deck's spacing for edges longer
than 1 um), every 7.5 um, a sixth of the bump pitch. The region's ground
current crosses the region's own M7 joins to reach a bump, so the region
repeats them every 7.5 um, while the always-on grid keeps 22.5 um and its M7
tracks. The always-on M6 straps end about 5 um short of the fence's west
edge, so one more always-on M7 pair stands 6.4 um west of that edge across
the ends of those straps; without it, the always-on cells beside the fence
were up to 20 um of M6 from an M7 join, and run 13's ground drop peaked there
(runs/grid_drop.rst).

Run 18's ground drop peaked at row ends beside the SRAMs. Rows stop 2 um
short of each macro, and the M5 pitch does not follow them, so a row end
could lie 5.4 um of M1 and M2 rail from the nearest strap, fed from one side
only. The tree builder places many buffers over the SRAMs, and legalization
moves them to those row ends. Every row end farther than 1.5 um from a strap
of its grid therefore gets an M5 pair over its first cells (nine pairs at the
present floorplan). The coarse-row SRAMs reach the region's grid only where
M5 crosses their M4 rails, and they lie farthest from a ground bump, so the
region has M5 every 2.7 um. Two more always-on M7 pairs, 11.25 um either side
of the fence's centre line, halve the join pitch under the fence, where the
smoothing unit draws its current farthest from a ground bump. On run 18's
placement with its sign-off instance powers, the flow's solver read the
ground drop as 18.0 mV with the earlier grid, as the sign-off did, and
15.5 mV with these straps (runs/grid_drop.rst).

========  ==========  ==============  ==============================  ============
layer     width (um)  pitch (um)      role                            track length
========  ==========  ==============  ==============================  ============
M1, M2    0.018       row             rails along the rows            none
M5        0.12 pair   5.4, 2.7 in     straps over the logic, reach    10.0%
                      region, and     the macros' M4 pins
                      at row ends
M6        0.288 pair  5.4             straps over the logic           14.4%
M7        0.544 pair  22.5, 11.25     join M6 to M8                   8.0%
                      under the
                      fence, 7.5 in
                      region
M8        2.0 pair    7.5             mesh between the bumps          none
M9        2.0 pair    7.5             mesh, fed by the bumps          none
========  ==========  ==============  ==============================  ============

Track length is the share of a layer's routing tracks in the core that lie
within a wire's spacing of a supply strap (``scripts/grid_tracks.tcl`` on the
floorplan database of run 21). M8 and M9 carry no signals.

RTL freeze
==========

The RTL is frozen at commit fb4674d (release 1.5). Any later change to it
needs a reason from a report, a review or a failing test.

The outline follows from the final database of run 12 (RTL 77aab9b), which
holds 12,400 um2 of standard cells other than fill and decap, 52.2% of the
23,760 um2 that the current core leaves free of macros. At 53% the cells need
23,396 um2 free of macros. With the macros' 26,558 um2 and the core's width
kept at 4,158 sites, the core becomes 224.532 x 222.480 um (824 rows) inside a
die of 228.852 x 226.800 um. The frozen RTL synthesizes to 76,076 cells and
10,436 um2 with the flow's settings, 0.3% less than the 10,469 um2 of run 12's
netlist, so the outline keeps that margin. The next pass from synthesis
takes this outline. The fence, the bump grid and the supply feed points move
with it.

Planned size
============

The block is planned at the frozen RTL's count at synthesis, with
``MEDIAN_CANDIDATES`` at 5, the value nearest the first estimate of 50,000
cells. The smoothing, the line buffers and the consistency unit came out above
their first estimates, and nothing is padded or cut to meet that figure. Size
is reported against this table, which ``scripts/cell_count.py`` gives from
the synthesized netlist (flow settings of commit a8ea6e5 and later).

==================  ==========  ==========  ===========  ==========
unit                cells       flops       area (um2)   macros
==================  ==========  ==========  ===========  ==========
u_median            24,768      3,335       3,458        0
u_smooth            21,505      2,450       2,828        0
line buffers (4)    20,867      5,684       2,926        8
u_consistency       5,923       1,295       822          6
u_ingress           2,027       387         252          0
u_egress            794         288         121          0
other               192         16          29           0
mvpp                76,076      13,455      10,436       14
==================  ==========  ==========  ===========  ==========

Scan, the clock tree and timing repair add to this count in layout. The
specification's limit on the final cell count is 100,000.

Main sizes and margins
======================

================================  ======================================================  ================
item                              derivation                                              value
================================  ======================================================  ================
block-row period                  3,840 vectors at one per cycle, against a period of     3,844 cycles
                                  four lines of 8,800 pixels (7,680 active) at four       (44% of 8,800)
                                  pixels per clock, 8,800 cycles
densest period                    row, two flush rows and the other field's row,          7,688 cycles
                                  4 x (1,920 + 2)                                         (87% of 8,800)
line-buffer word                  8 lanes x 30 bits of 256, 240 words for 1,920           240 bits
                                  blocks
coarse-row word                   2 cells x 2 sums x 15 bits, 240 words for 480           60 bits
                                  coarse columns
coarse sum                        16 x [-1,024, 1,023]                                    15 bits
median score                      8 x 16 x 4,094 = 524,032                                19 bits
smoothing weight sum              9 x 256                                                 12 bits
smoothing numerator               2,304 x 1,024                                           23 bits
logic per stage                   841.7 ps less 25 ps uncertainty, 5% derate,             about 650 ps
                                  clock-to-output and setup
macro stage                       218 ps clock-to-output and 50 ps setup of the typical   registered at
                                  view, charged 357 ps and 105 ps at SS (Derates in the    the pins
                                  constraints description)
latency                           30 stages against a limit of 30                         0 cycles
crossing bound                    800 ps against the limit of 840 ps                      40 ps
static IR drop                    3% at 1.25 times the workload's power                   2.4% at the
                                                                                          workload
================================  ======================================================  ================
