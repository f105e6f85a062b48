=================
mvpp verification
=================

The top-level testbench ``mvpp_tb`` drives the ports of ``mvpp`` with generated
streams and power-manager sequences, and compares every egress word,
``out_error`` and both acknowledges with a reference model. The model and the
testbench are written from the specification (mvpp motion-vector
post-processor) and the interface description (mvpp interface), not from the
RTL. Verilator builds the bench with ``--binary --timing``, and each run is
chosen by plusargs.

Testbench
=========

==============================  ===========================================================
file                            contents
==============================  ===========================================================
``model/mvpp_model_pkg.sv``     reference model: median, smoothing, rounding and class
                                functions, and the class ``mvpp_model``, which follows the
                                ingress cycle by cycle (rows, flushes, setting banks,
                                protocol errors) and the region (coarse sums, validity,
                                isolation per output row)
``tb/mvpp_bench_pkg.sv``        class ``mvpp_bench``: stimulus, power-manager sequencer,
                                monitors, checkers and the runs
``tb/mvpp_bench_ports.sv``      interface between the bench class and the ports
``tb/mvpp_tb.sv``               top: clocks, the design as ``dut``, and the edge events
                                that call the bench
``tb/models/*.sv``              models of ``fakeram7_256x256`` and ``fakeram_256x64``:
                                full-word write, read data registered at the clock edge,
                                undefined read data without chip enable
==============================  ===========================================================

The bench writes its drive values at falling edges and samples the ports at
rising edges. ``vclk`` takes its period from ``+period_ns``. ``pm_clk`` runs at
20 ns with an offset of 3.7 ns, so its edges drift against ``vclk`` through the
run. The bench cannot read the design's parameter and assumes the RTL default of
5 median candidates. The stimulus comes from the bench's own random generator,
seeded by ``+seed``, so a run repeats exactly on every simulator.

The design's inputs are module signals of ``mvpp_tb``, copied from the
interface a quarter of a ``vclk`` period after each falling edge of ``vclk``
(and 1 ns after each falling edge of ``pm_clk`` for the power-manager inputs).
The class must never write a signal that the design reads directly, because
Verilator 5.046 does not re-evaluate all of the design's combinational logic
after a write through a virtual interface. With direct writes, the ingress never
saw a configuration beat (its ``config_beat`` was computed only once, at time
0), so the row length stayed at 1,920 and every run failed on its first row.

The bench keeps its own copies of the two-flop reset synchronizers of both
clock domains and of the power manager's request registers. The model steps
once in every ``vclk`` cycle in which the block can accept a beat, with the beat
sampled at the end of that cycle, and is reset in every cycle in which the
synchronized ``rst_n`` holds the block in reset.

Reference model
===============

For each slot, real or flush, the model computes what the specification gives
for it and queues the expected egress word with the slot's cycle. The median of
a block is computed once, with the setting bank of the slot that completes its
input window, and kept in a field store, as the median-row buffers keep it. The
smoothing, the target and the class use the bank of the output slot. The coarse
sums and the validity of each coarse buffer are updated in slot order, with
the domain reset as it stands 25 cycles after the slot, when the slot is in the
consistency stages. Each coarse buffer carries the index of the coarse row
that it holds, so a target row that the buffer does not hold reads as invalid.

Worked cases at the start of every run prove the arithmetic rules: rounding of
the weighted mean with halves away from zero, the arithmetic shift of the
coarse average, the target's coarse column, the cost weights, replacement at
``d > T`` only, the tie rule of the median, and the three classes.

Asynchronous events
-------------------

A request from the power manager reaches ``vclk`` through a synchronizer, so
its exact cycle is not specified. The model therefore works with three values
(no, yes, either) for the isolation request and the domain reset. A request
reads "either" when its ``pm_clk`` register changed within a window around the
cycle where it is used.

================================================  ====================
use                                               window (vclk cycles)
================================================  ====================
isolation copied at a row's first slot            4 before
domain reset seen by a slot in the region         9 before to 3 after
acknowledge source sampled at a ``pm_clk`` edge   8 before to 8 after
================================================  ====================

A forward output whose class depends on an "either" value is checked with
class 0 accepted as well, and every other field exact. Each run prints the
number of such outputs. The runs place power-manager events away from row
starts, so that the outcome under the specification is unambiguous wherever
the run claims it.

Checks
======

=========================  =====================================================================
signal                     check
=========================  =====================================================================
``out_valid``              high exactly in the cycles of expected outputs
``out_data``               every bit of every word, in order
latency                    30 cycles for every output
``out_error``              low until the first protocol error, high from 2 cycles after the
                           offending beat, cleared by ``rst_n``
``pm_iso_ack``             the clamp enable of the previous ``pm_clk`` edge, in and after
                           ``pm_clk`` reset as well
``pm_sw_rst_ack``          the applied domain run of the previous ``pm_clk`` edge, which is 0 in
                           ``rst_n``
handshake steps            each acknowledge arrives within 6,000 ``vclk`` cycles of its request
power-down                 when the power manager lowers ``pm_sw_rst_n`` on a high
                           ``pm_iso_ack``, and when it would switch VDD_SW off on a low
                           ``pm_sw_rst_ack``, the model's clamps are closed and its region is
                           held in reset
=========================  =====================================================================

A run ends with ``BENCH PASS`` when no check failed, and otherwise with the
first mismatches and ``BENCH FAIL``. A watchdog stops a run after 400,000
cycles.

Measured figures
================

Latency is measured for every output as the cycle of ``out_valid`` less the
cycle of the beat or flush slot that completes the output's smoothing window.
Every run prints the largest as ``FIGURE latency_cycles N``, and the value must
be 30 in every run.

The block-row period is measured at the output in the workload run, as the
cycles between the first outputs of two consecutive forward output rows of one
field. The workload sends the forward row first in each period, so this
distance is the period. The run prints the longest as
``FIGURE row_period_cycles N``. The densest period, with a field end, holds one
row, two flush rows and the other field's row, 4 x 1,922 = 7,688 cycles.

Runs
====

=========================  ======================================================================
run                        coverage
=========================  ======================================================================
``test=workload``          Row length 1,920, one frame of 16 rows per field, rows at the minimum
                           gap with both field ends, forward row first in each period, so it
                           holds the densest period. High-motion noise (global motion of 420
                           quarter-pel, noise of 160 and 32 quarter-pel, 8% outliers), so every
                           forward vector away from the field's edges fetches a checked
                           coarse cell. This run gives the activity for power.
``test=short_on``          Row lengths 16 to 64, heights 16 to 24, idle cycles inside rows,
                           random gaps and period order, settings changed between rows. A last
                           frame of 48 rows at row length 64 holds a checkerboard of backward
                           motion by coarse cell, each cell with its own magnitude, and forward
                           vectors that point four coarse columns and two coarse rows away into
                           a cell of their own signs. Their errors span the occlusion threshold
                           of 100, so a fetch from the wrong cell, buffer or bit shows in the
                           class, in every one of the six coarse buffers.
``test=short_off``         As ``short_on`` with ``pm_iso`` high and ``pm_sw_rst_n`` low from
                           reset (func_off): every class 0.
``test=game_mode``         R4. Entering and leaving game mode twice mid-stream at the minimum
                           row gap, at row length 64, each request placed at a row start so
                           that it settles before the next row start. Then on an idle stream,
                           including the shortest re-entry (S2, ``pm_iso`` raised at the first
                           ``pm_clk`` edge after ``pm_iso_ack`` falls), a frame in game mode,
                           and leaving it mid-stream. In the last frame (row length 48),
                           ``pm_iso`` rises and later falls so that the request reaches
                           ``vclk`` about 4 cycles after the first beat of a forward row that
                           follows an empty pipeline (S1): the clamps must keep the row's own
                           flag and change only once the row has drained. Whenever the power
                           manager lowers ``pm_sw_rst_n`` on a high ``pm_iso_ack``, the model's
                           clamp enable must already be closed.
``test=settings``          R5, S5, S6. Settings written after every row: half the time two
                           settings in the two flush cycles (minimum gap), otherwise all six.
                           Settings written inside field-end flush rows, which must apply from
                           the next input row. Row length rewritten in mid-frame and right
                           after each field-end flush, at row lengths 16, 24 and 32.
``test=heights``           R6. Heights 16 and 20 leave ``out_error`` low. A last-row flag at
                           height 18, backward and then forward, sets it, and the fields go on
                           to 20.
``test=region_reset``      R3. Domain reset asserted before backward row 8 and released before
                           backward output row 12 + k, k = 0 to 3, so coarse row 3 becomes valid
                           only for k = 0. For k = 0 the row starts with the port change, so its
                           first output reaches the region about 10 cycles after the reset ends.
``test=resets``            Each reset alone in mid-traffic. ``rst_n`` inside a backward row after
                           a protocol error: outputs stop, ``out_error`` clears, beats during the
                           reset and its synchronizer cycles are ignored, the first accepted beat
                           is a configuration beat in the third cycle, and the next frame runs on
                           the reset values. ``pm_rst_n`` during backward row 15 and
                           ``pm_sw_rst_n`` during backward row 14 of later frames. ``pm_rst_n`` on
                           an idle stream with a new request presented for the third ``pm_clk``
                           edge, which must be acknowledged two edges later.
``test=resets_isolated``   As ``resets`` with ``pm_iso`` high throughout, so a clamp that
                           opens shows in the forward classes.
``test=resets_off``        S3. As ``resets`` in game mode (``pm_iso`` high and ``pm_sw_rst_n``
                           low throughout, VDD_SW taken as off), without the domain-reset step.
                           ``rst_n`` alone and ``pm_rst_n`` alone must leave ``pm_iso_ack`` at
                           1 and every forward class at 0.
``test=protocol``          P1 to P10, each after its own ``rst_n``, with the stated behaviour
                           checked through the outputs. P10 uses a backward field of 1,084 rows
                           at row length 16.
``test=reset_pulses``      Resets of minimum width. Six one-cycle ``rst_n`` pulses in mid-row at
                           row length 16 and full rate, in backward and forward rows, each
                           followed by a new frame from the first accepted cycle, so that a
                           slot left behind by the reset shows as an unexpected output. Then
                           four frames at row lengths 256 to 512 with no idle cycles and the
                           clamps open, in each of which ``pm_rst_n`` is held low for 1 to 4
                           ``pm_clk`` cycles in forward row 2 to 5, and the power manager
                           enters game mode at once: ``pm_iso`` at the first edge after the
                           release, ``pm_sw_rst_n`` at the edge that reads ``pm_iso_ack``
                           high, and VDD_SW off at the edge that reads ``pm_sw_rst_ack`` low.
=========================  ======================================================================

Each run also checks the acknowledges and the class of every forward output, so
the isolation cases are covered by ``short_off``, ``game_mode``,
``resets_isolated``, ``resets_off``, ``reset_pulses`` and the ``pm_rst_n`` steps
of ``resets``. The sign-off bench takes twelve runs at most, so both reset
cases of ``reset_pulses`` share one run.

Faulty designs
--------------

Each case of the second design review (S1 to S6) was checked once against a
copy of the RTL with the fault put back, built outside the repository. The
reset faults F1 and F2 were checked on copies of the RTL of 7824800 with the
other one mended, so that each shows alone. The runs named below fail on the
copy and pass on the RTL.

=====  =========================================================  =================  ==============================================
case   fault in the copy                                          run                first failure
=====  =========================================================  =================  ==============================================
S1     clamp enable follows the request whenever no slot entered  ``game_mode``      cycle 11,929: ``pm_iso_ack 1, expected 0``
       in the last 20 to 29 cycles (consistency stages empty)
S2     ``pm_iso_ack`` taken from the synchronized request         ``game_mode``      cycle 1,567: domain reset requested on an
       instead of the clamp enable                                                   isolation acknowledge while the clamps are open
S3     ``pm_iso`` register resets to 0                            ``resets_off``     cycle 2,594: ``pm_iso_ack 0, expected 1``
S5     the bank of the field's last row reloaded from the         ``settings``       cycle 667: smoothed vector of backward output
       shadow registers at the second flush row                                      row 14
S6     two setting banks instead of three                         ``settings``       cycle 615: class 2 instead of 3 in forward
                                                                                     output row 0
F1     egress and consistency ``output_slot`` without a reset     ``reset_pulses``   cycle 355: unexpected output, row 30 of a
                                                                                     field of 16 rows
F2     acknowledge synchronizers reset by ``pm_rst_n`` to 1 and   ``reset_pulses``   cycle 7,155: ``pm_iso_ack 1, expected 0``
       0                                                          ``resets``         cycle 2,357: ``pm_iso_ack 1, expected 0``
=====  =========================================================  =================  ==============================================

Not covered here: other values of ``MEDIAN_CANDIDATES``, the scan modes, and
the region's unknown state while ``VDD_SW`` is off, which the four-state
power-cycle simulation of the netlist covers.

Results
=======

The figures below come from ``signoff run`` on commit fb4674d (the RTL of
release 1.5, a latency of 30 cycles, five median candidates), with
``--only lock,design,bench,coverage,mutants``. All twelve runs pass, and
together they simulate for 6.3 s.

=====================  =========  =======  ================================
run                    outputs    cycles   forward classes 0 / 1 / 2 / 3
=====================  =========  =======  ================================
``workload``           61,440     69,528   2,397 / 14,347 / 11,520 / 2,456
``short_on``           13,440     16,945   2,390 / 1,194 / 1,851 / 1,285
``short_off``          13,312     16,720   6,656 / 0 / 0 / 0
``game_mode``          11,136     13,226   2,972 / 6 / 1,311 / 1,279
``settings``           3,072      4,308    593 / 113 / 429 / 401
``heights``            2,695      4,057    659 / 20 / 339 / 301
``region_reset``       6,144      8,385    2,396 / 0 / 422 / 254
``resets``             4,264      6,048    1,228 / 42 / 481 / 329
``resets_isolated``    4,264      6,039    2,080 / 0 / 0 / 0
``resets_off``         4,264      6,028    2,080 / 0 / 0 / 0
``protocol``           23,879     30,483   1,509 / 100 / 268 / 802
``reset_pulses``       48,797     56,208   20,969 / 85 / 1,119 / 1,769
=====================  =========  =======  ================================

The workload gives ``FIGURE row_period_cycles 7688`` against the bound of
8,800, and every run gives ``FIGURE latency_cycles 30``. In the workload the
unchecked forward vectors are those whose target leaves the 16-row field, at
its top and bottom rows and its left edge. ``resets`` accepts class 0 for 4
outputs and ``reset_pulses`` for 32, where a power-manager request crosses into
``vclk`` next to their slots.

Mutants
-------

=============  ========  ===========  ===========  ==========================
draw           commit    all          control      survivors
=============  ========  ===========  ===========  ==========================
default        d345077   28 of 30     19 of 20     7, 27, 107
``--seed 2``   d345077   29 of 30     17 of 20     8, 90, 91, 106
default        77aab9b   29 of 30     19 of 20     7, 107
default        fb4674d   29 of 30     19 of 20     7, 108
=============  ========  ===========  ===========  ==========================

The third row is the RTL after the timing changes of the placement runs
(``--only mutants,coverage``, 431 s on three cores), with the same draw. The
last is the RTL of release 1.5 with its twelve runs (273 s on seven cores), in
which the added resets renumber survivor 107 as 108. Every
draw passes its bars (26 of 30 and 14 of 20). The survivors below change
no output of the RTL, so no run can catch them. The sign-off proof did not
settle them within its time limit.

=======  ============================================  =========================================================
mutant   change                                        reason no output changes
=======  ============================================  =========================================================
7        clamp of the region's scan output held open   The region's scan output is tied to 0 in the RTL, because
         (``u_clamp.open`` at ``u_scan_and``)          the chains are stitched after synthesis. The scan shift
                                                       simulation of the placed netlist passes chain 6 through
                                                       this clamp.
27       bit 2 of ``mv_x`` inverted in the forward     The other addend, ``{block_x, 4'b1000}``, has zeros in
         target sum ``target_x``                       bits 2 to 0, so the flip changes only bit 2 of the sum,
                                                       with no carry. Bit 2 is never read: the fetch uses bits
                                                       14 to 6, and the field test compares with a multiple of
                                                       16.
107,     read enable of coarse macro 5, 0 or 3 held    The macro is read in every cycle at the address that the
90, 91   at 1 (``enable_q``)                           region holds. A fetch reads in the same cycle either way,
                                                       and during a fill the address stays on the word being
                                                       rewritten, so the extra reads return the value that the
                                                       read-data register would have held.
8 (2)    bit 2 of ``shifted_distance`` held at 1 in    ``shifted_distance > 15`` depends only on bits 11 to 4.
         the smoothing's difference clamp for
         position 4
106 (2)  ``s24_valid`` held at 1                       The valid bits of stages 24 to 26 only keep the region's
                                                       clock gate open. Every register behind the gate either
                                                       has its own enable or is read only for valid slots, so
                                                       an open gate changes no output.
=======  ============================================  =========================================================

Mutant 29 of the second draw (bit 37 of coarse macro 5's word masked in the
fetch) first survived. The checkerboard frame of ``short_on`` was then made
taller and its forward errors placed around the threshold, and the run now
catches it. An earlier survivor of the default draw, a write of the median-row
buffer to word 255 at slot 0, no longer exists in the RTL at a latency of 30.

Coverage
--------

At fb4674d all runs together reach 100% of the RTL's lines (538 of 538) and
99.0% of its branches (191 of 193). The two arms not reached are the ``else``
of the window registers' own enable in ``mvpp_median`` (line 127) and
``mvpp_smooth`` (line 106). The window clocks are gated by the same enable, so the registers see no
edge without it. The arm is reached only with the gates forced open by
``scan_en``, which the runs hold low because the netlist runs of the same bench
would shift their chains.

Own checks
==========

Two short simulations in Icarus Verilog cover what the sign-off command does
not judge: unknown control outputs after reset, and the scan chains. Both use
the platform's ASAP7 cell models, read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` at run time, and the macro models
of the testbench. Every register and every macro word starts unknown. A check
that cannot run fails, whether a tool, file or report line is missing, a line
cannot be parsed, or a tool crashes or times out. Each check writes its files
under ``build/own_checks/``.

.. code-block:: text

   python3 scripts/reset_xcheck.py    # about 1.5 minutes
   python3 scripts/scan_shift.py      # about 3.5 minutes, on 3_place.odb
   tests/bad_inputs.sh                # both checks on their bad inputs, about 10 minutes

Reset check
-----------

``scripts/reset_xcheck.py`` writes the RTL as one flat Verilog netlist with
Yosys (``read_slang``, ``proc``, ``pmuxtree``, ``memory``) and simulates it with
``scripts/reset_xcheck.sv``. No optimization pass runs, so every reset and
enable stays a multiplexer that passes an unknown select on to its output. An
optimized netlist would fold them into flip-flops written as if-statements,
which take an unknown reset as false.

The control outputs are the ports that carry meaning in every cycle.
``out_data`` is read only with ``out_valid``, and ``scan_out`` carries chain
contents, which are data, and is read only with ``scan_mode`` high.

===================  ========  ============================
port                 domain    meaning
===================  ========  ============================
``out_valid``        vclk      qualifies ``out_data``
``out_error``        vclk      sticky protocol error
``pm_iso_ack``       pm_clk    isolation acknowledge
``pm_sw_rst_ack``    pm_clk    domain-reset acknowledge
===================  ========  ============================

Both clocks run from time 0, and both resets start low. A domain's reset has
acted at the third rising edge of its clock with its reset port low, two edges
for the synchronizer and one for the registers behind it. From that edge on,
each control output of the domain is sampled at every falling edge of ``vclk``
until the run ends, and a single X or Z sample fails the check. The
acknowledges have no reset. They carry the clamp enable and the region's run
state, which take the pm_clk requests, through two pm_clk stages, so they are
sampled from the second rising edge of ``pm_clk`` after both resets have
acted. Once both
resets are released, three backward rows of 1,920 beats (the reset row length)
follow at the minimum gap. Rows 0 and 1 read line-buffer words that were never
written, and output row 0 leaves while row 2 arrives. Every beat carries the
same vector, because changing data would make the run about fifteen times
slower and does not change which values are unknown.

==============  ==============  ==============  ====================  =======  =======  ============
scenario        ``rst_n`` low   ``pm_rst_n``    ``pm_iso``,           cycles   outputs  unknown
                                low             ``pm_sw_rst_n``                         samples
==============  ==============  ==============  ====================  =======  =======  ============
``vclk_first``  3 vclk edges    3 pm_clk edges  0, 1                  6,046    1,920    0
``pm_first``    240 vclk edges  3 pm_clk edges  1, 0                  6,211    1,920    0
==============  ==============  ==============  ====================  =======  =======  ============

In ``vclk_first`` the vclk domain runs for about 50 ns before the pm_clk
registers take their reset values, so both requests cross into vclk as X for
that time. In ``pm_first`` the pm_clk domain leaves reset first, and its
acknowledges sample vclk registers that are still held in reset.

``tests/cases/reset_drop.py`` removes the reset term of the sticky error
register (``u_ingress.error``) from a copy of the netlist, and the check fails
on that copy:

.. code-block:: text

   reset_xcheck: vclk_first: out_error=x first at 2526 ps
   vclk_first       6046     1920              0           6046              0              0
   reset_xcheck: pm_first: out_error=x first at 2526 ps
   pm_first         6211     1920              0           6211              0              0
   reset_xcheck: FAIL 12257 unknown samples of control outputs after reset

``tests/cases/register_unknown.py`` makes the first stage of the isolation
acknowledge's synchronizer (``u_pm_if.u_iso_ack_sync.meta``) load an unknown
value at every edge, and the check fails on that copy at its first sample:

.. code-block:: text

   reset_xcheck: vclk_first: pm_iso_ack=x first at 94304 ps
   vclk_first       6046     1920              0              0           5937              0
   reset_xcheck: pm_first: pm_iso_ack=x first at 94304 ps
   pm_first         6211     1920              0              0           6102              0
   reset_xcheck: FAIL 12039 unknown samples of control outputs after reset

Scan shift
----------

``scripts/scan_shift.py`` writes the placed database (``3_place.odb``) as
Verilog with OpenROAD, and reads the chain report ``scan_chains.txt`` that the
stitching step leaves in the same results folder. Every SDFH cell in the
netlist must stand exactly once in the report. The testbench
``scripts/scan_shift.sv`` drives both clock ports with the 10 ns shift clock,
raises ``scan_mode`` and ``scan_en`` with both clocks stopped and waits one
idle period, then shifts 64 random bits followed by zeros into every
``scan_in``, for the length of the longest chain plus 64 cycles. One capture
pulse and two shift edges follow, whose values are not compared. A checker at
the ports fails the run when ``scan_en`` or ``scan_mode`` changes while a clock
is high, or when a clock rises less than 11 vclk periods after a change (the
test protocol of the interface document, section Test port, on which the
flow's multicycle of the test controls rests). ``tests/bad_inputs.sh`` runs
the bench once with a settling time of 1,684 ps, where it must fail on the
protocol alone (runs/scan_protocol.rst). A chain of L flops shows its input at ``scan_out`` L cycles later,
inverted when L is odd, because SDFH has only QN. Every bit from cycle L to the
end must match, and an unknown bit counts as a mismatch. For a chain that fails,
the delay at which the pattern does match, if there is one, is printed as its
measured length.

Only RVT models ship with the platform. LVT and SLVT cells are simulated by
wrappers around the RVT model of the same cell, which the script writes under
``build/``. The simulation has no delays, and the placed netlist has no clock
tree. On a netlist with a clock tree, a flop behind more clock buffers than its
predecessor in the chain could take the new value in the same edge, so the
check is run on the placed database only.

=======  ========  =======  ======  ========  =====================
chain    supply    clock    flops   measured  bits compared
=======  ========  =======  ======  ========  =====================
0        VDD       vclk     1,973   1,973     64
1        VDD       vclk     1,973   1,973     64
2        VDD       vclk     1,973   1,973     64
3        VDD       vclk     1,973   1,973     64
4        VDD       vclk     1,973   1,973     64
5        VDD       vclk     1,972   1,972     65
6        VDD_SW    vclk     1,269   1,269     768
7        VDD       pm_clk   8       8         2,029
=======  ========  =======  ======  ========  =====================

Every chain shifted without a mismatch or an unknown bit, 13,114 flops in all,
on the placed database of the main flow variant at five median candidates.
Chain 6 leaves through its clamp, which ``scan_mode`` holds open.

``tests/cases/scan_cut.py`` leaves the scan input of the middle flop of chain 3
(position 986 of 1,973) open in a copy of the netlist, and the check fails on
that copy:

.. code-block:: text

   chain  report  measured  compared  mismatches  unknown
       2    1973      1973        64           0        0
       3    1973      none        64          64       64
       4    1973      1973        64           0        0
   scan_shift: FAIL 1 of 8 chains do not shift as the chain report lists them

Not checked here: scan capture, the order of the flops within a chain, and the
reset check on a gate-level netlist. The placed netlist simulates at about 16
cycles per second in Icarus, so the two reset scenarios would take over ten
minutes there.

Layout checks
-------------

Three OpenROAD scripts hold a layout database to the targets of the
specification that the sign-off command does not measure: utilization by
zone, the share of SLVT cells, and the clock arrival at the SRAMs. Each script
reads ``$FLOW_RESULTS/$LAYOUT.odb`` (``LAYOUT`` is ``6_final`` unless set),
or the file that ``CHECK_DB`` names, prints one line per item, and exits
non-zero on any miss. The clock-tree script reads the flow's libraries for
both corners, so it runs under the flow's ``run`` target.

.. code-block:: text

   export FLOW_RESULTS=$PWD/build/flow/results/asap7/mvpp/main LAYOUT=6_final
   openroad -no_init -no_splash -exit scripts/check_utilization.tcl   # under a minute
   openroad -no_init -no_splash -exit scripts/check_vt_share.tcl      # under a minute
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     run RUN_SCRIPT=$PWD/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree
   tests/bad_layouts.sh build/flow/results/asap7/mvpp/main 6_final   # about 15 minutes

The clock-tree script takes about 2.5 minutes on two threads. The figures
below come from the placed database of run 10 and the clock-tree database of
run 12, which is the tree built on run 10. Neither is routed.

Utilization
-----------

``scripts/check_utilization.tcl`` takes utilization as the area of standard
cells other than fill and decap over the core area less the macros'
footprints. Taps and tie cells count. The zones are the placement check's,
and both scripts take them from ``scripts/floorplan_zones.tcl``. The west and
middle zones meet halfway across the gap between the input-row and
median-row pairs, and the east column is split at the fence's south edge. A
cell counts in the zone that holds its centre. Every zone must stay at or
below 65%, and every cell must be placed inside a zone. The whole core is
reported against the plan's 53% and is not judged, because that figure sets
the outline.

=============  ===============  ================  ================
area           free of macros   run 10, placed    run 12, tree
=============  ===============  ================  ================
whole core     23,760 um2       48.6%             52.1%
west           8,158 um2        50.6%             54.7%
middle         8,162 um2        49.1%             53.2%
east, south    4,774 um2        52.5%             55.4%
region         2,666 um2        33.8%             35.0%
=============  ===============  ================  ================

Run 12 holds 12,383 um2 of cells, 839 um2 more than run 10, of which 437 um2
are clock buffers and 394 um2 hold buffers.

Threshold voltages
------------------

``scripts/check_vt_share.tcl`` sorts standard cells by the flavor in their
names (``_L``, ``_R``, ``_SL``) and fails when SLVT cells are more than 25% of
them, or when a cell has none of the three. Fill, decap and taps carry no
logic and are all RVT, so they are left out rather than let them dilute the
share. The script prints the area by flavor as well.

=======  ===================  ===================
flavor   run 10, placed       run 12, tree
=======  ===================  ===================
LVT      27,443 (36.2%)       29,406 (35.1%)
RVT      48,396 (63.8%)       54,374 (64.9%)
SLVT     0                    0
=======  ===================  ===================

The flow leaves SLVT out of synthesis and repair, so no run has any yet.

Clock tree
----------

``scripts/check_clock_tree.tcl`` reads the flow's constraints
(``flow/flow.sdc``) with ``clock_tree_built`` set and propagates both clocks.
Parasitics come from SPEF files when ``SPEF_SLOW`` and ``SPEF_FAST`` name
them, from the database's global routes when ``CLOCK_PARASITICS`` is
``global_route`` (the script fails on a database that holds none), and are
otherwise estimated from placement with clock wires on M5, as the tree step
estimates them. The script prints which.

From each clock port the script follows the clock through buffers, inverters
and clock gates. It fails when a net of the tree drives more than 64 sinks,
when a register clock pin has no buffer or inverter between it and the port,
or when a register that the timer puts on the clock cannot be traced from the
port. It also fails when a register clock pin lacks a propagated arrival at
either corner, or an SRAM clock pin is reached by no clock. A leaf of a built
tree drives a cluster of a few tens of sinks, while a clock without a tree
drives thousands.

The latency at a clock pin is taken midway between its early and late
arrival, so the 5% derate drops out. The script prints the least, mean and
greatest latency and their spread for the registers and for the 14 SRAM clock
pins at each corner. The sign-off command judges skew and latency over the
registers only, so these figures are reported and not judged here. The
specification clocks the SRAMs ahead of their registers (section Clock tree),
so each SRAM clock pin must arrive no later than the registers' mean and at
most 100 ps ahead of it, at both corners. The lower bound leaves the read
paths more than 40 ps of hold at the SRAM's 218 ps clock-to-output, which is
charged 144 ps early (constraints description, Derates).

=======  ======  ================  ========  ========  ========  ========
clock    corner  sinks             least     mean      greatest  spread
=======  ======  ================  ========  ========  ========  ========
vclk     slow    13,295 registers  406.1 ps  446.6 ps  486.1 ps  80.0 ps
vclk     slow    14 SRAMs          390.6 ps  407.8 ps  420.8 ps  30.2 ps
vclk     fast    13,295 registers  230.4 ps  253.2 ps  284.9 ps  54.4 ps
vclk     fast    14 SRAMs          218.7 ps  231.8 ps  243.3 ps  24.7 ps
pm_clk   slow    8 registers       57.1 ps   57.1 ps   57.1 ps   0.1 ps
pm_clk   fast    8 registers       32.7 ps   32.7 ps   32.7 ps   0.1 ps
=======  ======  ================  ========  ========  ========  ========

On run 12 (estimated parasitics) every SRAM clock pin arrives ahead of the
registers' mean, by 25.9 to 56.0 ps at the slow corner and by 9.9 to 34.5 ps
at the fast corner. The forward-field pairs are earliest (``u_ib_fwd``
-56.0 ps and ``u_ml_fwd`` -50.4 ps at the slow corner). The first version of
the script held the SRAMs within 30 ps of the mean, the bound that the sign-off
command puts on port registers, and failed 12 of the 14 pins on run 12::

   FAIL macro vclk         u_ib_fwd/u_ram0/u_macro/clk: slow -56.0 ps, fast -34.5 ps from the registers' mean (bound 30.0 ps)
   FAIL macro vclk         u_ml_fwd/u_ram0/u_macro/clk: slow -50.4 ps, fast -31.7 ps from the registers' mean (bound 30.0 ps)
   clock tree check failed: 12 targets missed

That bound contradicted the plan, which puts the SRAMs about two buffer
levels early on purpose, and it was replaced by the window above. On run 12's
final database, with the sign-off command's parasitics, every SRAM lies 31 to
54 ps ahead at the slow corner and the check passes (see the run record).
``tests/bad_layouts.sh`` on that database passed: the unchanged database
passes every check, and every bad copy (``zone_overfill``, ``slvt_swap``,
``clock_placed``, ``clock_tree_cut``, ``sram_clock_root``) is rejected.

Bad layouts
-----------

``tests/bad_layouts.sh`` runs each script on the unchanged database and on
copies that the scripts in ``tests/cases/`` break, and fails unless every copy
is rejected with the expected line. The copies are written under the output
folder and never committed. Each case was run on run 12's database.

=================  ==================================================  ====================================
case               copy                                                expected line
=================  ==================================================  ====================================
zone_overfill      cells of the middle zone moved into the fence       ``FAIL zone region``
                   until it holds 75% (``zone_overfill.tcl``)
slvt_swap          every third cell given its SLVT twin                ``FAIL SLVT is``
                   (``slvt_swap.tcl``)
clock_placed       the placed database of run 10, before the tree      ``FAIL tree vclk``
clock_tree_cut     the buffers between the ``vclk`` port and the       ``FAIL tree vclk``
                   first clock gates or registers removed
                   (``clock_tree_cut.tcl``)
sram_clock_root    the clock pin of the first SRAM that meets its      ``FAIL macro vclk`` with that SRAM
                   bound on the unchanged database moved to the
                   port's net (``sram_clock_root.tcl``)
clock_no_routes    the placed database judged with                     ``FAIL parasitics``
                   ``CLOCK_PARASITICS=global_route``, which needs
                   global routes
=================  ==================================================  ====================================

The globally routed database (``5_1_grt.odb``) must also pass the script's
structure checks on its global-route parasitics (``clock_global_route``).

Every case was rejected:

.. code-block:: text

   bad_layouts: zone_overfill: rejected as expected
       zone_overfill: 9400 cells moved from the middle zone into the fence
       FAIL zone region      75.0% (2000 of 2666 um2, x 174.7-226.7 y 94.0-226.3)
   bad_layouts: slvt_swap: rejected as expected
       slvt_swap: 27926 of 83780 cells given their SLVT twin
       FAIL SLVT is 33.3% of cells, above 25%
   bad_layouts: clock_placed: rejected as expected
       FAIL tree vclk          13295 register clock pins, 13295 without a buffer above them, 0 not traced from vclk, widest net vclk with 5780 sinks (limit 64), 0 other loads
   bad_layouts: clock_tree_cut: rejected as expected
       clock_tree_cut: 658 buffers removed, 6172 pins moved to vclk
       FAIL tree vclk          13295 register clock pins, 5739 without a buffer above them, 0 not traced from vclk, widest net vclk with 6172 sinks (limit 64), 0 other loads
   bad_layouts: sram_clock_root: rejected as expected
       sram_clock_root: u_consistency/g_coarse\[0\].u_ram/u_macro clk moved from macro_clock_0 to vclk
       FAIL macro vclk         u_consistency/g_coarse[0].u_ram/u_macro/clk: slow -140.3 ps, fast +18.9 ps from the registers' mean (bound 30.0 ps)

The clock buffers that remain below the clock gates keep 7,556 registers
behind a buffer in ``clock_tree_cut``. In ``sram_clock_root`` the port's net
also carries the wire to the moved SRAM, so every register arrives about
280 ps later than on run 12. The script itself exits non-zero on run 12,
because the unchanged database misses the SRAM bound. For the same reason
the ``sram_clock_root`` case is judged by the line of the moved SRAM alone.

Not checked here: the clock figures with extracted parasitics, and any
routed database, because none existed when the checks were run.

On run 24's final database (``make own-checks-bad-layouts FLOW_CPUS=12-14
FLOW_THREADS=3``, about 30 minutes beside two flow runs), with the budgets left out
as above, the unchanged database passed every check, its globally routed
database passed ``clock_global_route``, and every bad copy was rejected:
``zone_overfill``, ``slvt_swap``, ``clock_placed``, ``clock_tree_cut``,
``sram_clock_root`` (``u_consistency/g_coarse[0].u_ram/u_macro/clk`` moved
to ``vclk``: slow -4.4 ps, fast +142.1 ps from the registers' mean, against
0 to -100.0 ps) and ``clock_no_routes`` (``FAIL parasitics``, the placed
database holds no global routes). These were the first runs of the last two
cases.

Power-cycle proof
=================

``scripts/power_cycle.py`` simulates a netlist of ``mvpp`` with four-state
values in Icarus Verilog, cuts ``VDD_SW`` in the middle of a stream and
restores it, and checks that nothing unknown passes the clamps and that every
output is the model's. It reads a database (``3_place.odb`` of the main flow
by default, ``6_final.odb`` once the flow routes), writes its netlist with
OpenROAD, and takes the switched region from the database's group
``switched_cells``. The group holds every instance under ``u_consistency`` and
the buffers that the flow added inside the fence. The script fails if an
instance under ``u_consistency`` is missing from the group. A netlist can be
given instead, together with the list of its region instances.

.. code-block:: text

   python3 scripts/power_cycle.py --database build/flow/results/asap7/mvpp/main/6_final.odb   # about 16 minutes
   tests/power_cycle_bad_input.sh     # with a clamp held open, about 30 minutes

Region boundary
---------------

Every net that a region cell drives and that any other cell or a port reads
must end at a cell of ``u_clamp``. The script lists these crossings before the
simulation and fails on any other reader, because a VDD cell fed straight from
the region would float while the region is off. The placed database has three
crossings, the two class bits and the region's scan output.

Reference run
-------------

The testbench's model does not build in Icarus, so the stimulus and the
expected outputs come from a reference run. ``scripts/power_cycle_reference.sv``
extends the testbench's class ``mvpp_bench`` with the sequence below, and
Verilator runs it against the RTL with the testbench's checks in force. The
run must end with ``BENCH PASS``. It records the design's inputs at the times
they change, the model's word or its absence in every ``vclk`` cycle, the
acknowledges that the bench expects at every falling edge of ``pm_clk``, and
the two supply events. The netlist run replays the record at the same
picosecond times, with clocks of the same edges.

=======  ==========  ==============  ================================================================
frame    row length  rows per field  supply
=======  ==========  ==============  ================================================================
0        64          32              on until ``pm_iso`` and then ``pm_sw_rst_n`` are requested at
                                     the start of forward row 10, off from the cycle after
                                     ``pm_sw_rst_ack`` falls
1        48          32              off, restored at the start of forward row 4. ``pm_sw_rst_n``
                                     rises at the next row start, ``pm_iso`` falls once
                                     ``pm_sw_rst_ack`` is high
2        64          24              on
=======  ==========  ==============  ================================================================

Rows of the two fields come in random order at the minimum gap or a few cycles
more, and settings change before one row in ten. Every block of a row carries
the same vector and cost, and each row draws new ones. Idle cycles carry zero
data. Changing arithmetic in every cycle makes the netlist run about four
times slower, and the classes still vary from row to row.

Switched region
---------------

The script renames every region instance to a wrapper around the kit's own
cell model. LVT and SLVT cells use the RVT model of the same cell, as in the
scan shift check. While ``VDD_SW`` is off, every wrapper output is X. A
flip-flop or clock gate stays X after power-up until its clock loads it again,
and every word of the six coarse-row macros is set to X when the supply goes
off and again when it returns. The clamps, the power-manager interface and the rest
of the block stay on VDD. Every flip-flop's output follows its clock edge by
1 ps, so that a register behind more clock buffers or a clock gate never takes
the value launched at the same edge in the zero-delay simulation. The cut is
checked against the netlist's own acknowledges, which must read 1 and 0.

Checks
------

=========================  ==============================================  ================================================
signal                     sampled                                         check
=========================  ==============================================  ================================================
``out_valid``,             every falling edge of ``vclk`` from the 60th    known, ``out_valid`` high exactly where the
``out_error``              cycle of the ``rst_n`` reset                    model has a word due, ``out_error`` low
``out_data``               falling edges with ``out_valid`` high           every bit known and equal to the model's word,
                                                                           with the class relaxed as in the testbench
``pm_iso_ack``,            every falling edge of ``pm_clk`` once both      known, and equal to the bench's expectation
``pm_sw_rst_ack``          resets are released                             where that is not "either"
clamp outputs              every change, from the cut until                known
                           ``pm_sw_rst_ack`` rises again
=========================  ==============================================  ================================================

``scan_out`` carries chain contents in functional mode and is not checked.
Its bit 6 leaves the region through a clamp, so it is covered as a clamp
output while the region is off. From the rise of ``pm_sw_rst_ack`` on, the
power manager may lower ``pm_iso``, and the clamps then pass the region's own
values.

Results
-------

The first runs were made on the placed database of run 10 and on the
clock-tree database of run 12 (RTL 77aab9b), not on a final netlist, which did
not exist yet. The final netlist is run with the same command. Both runs gave
the same figures. The region holds 5,611 instances in the placed database and
5,796 with the clock tree.

==============  =======  ===========  ==========  ===============================
phase           outputs  output rows  mismatches  forward classes 0 / 1 / 2 / 3
==============  =======  ===========  ==========  ===============================
before the cut  2,015    32           265         210 / 51 / 114 / 0
VDD_SW off      2,817    48           0           1,472 / 0 / 0 / 0
after power-up  5,408    96           0           982 / 1,531 / 46 / 449
==============  =======  ===========  ==========  ===============================

The run lasts 12,044 cycles, 3,227 of them with ``VDD_SW`` off, and checks
11,985 egress samples and 501 acknowledge samples. The reference run builds in
about 45 s on three cores. The netlist compiles in 26 s and simulates in 14.5
minutes on one core, about 14 cycles per second.

The check fails. No clamp output and no control output was ever unknown, and
every output while the region was off and after it returned matched the
model. The 265 mismatches all fall in the first field after ``rst_n``, before
any cut, where every register and macro word starts unknown as after a
power-up. Class bit 1 of forward outputs is unknown there:

.. code-block:: text

   unknown out_data at 1284892 ps: 100000001x1000101011111110101011100011110
   mismatch 1284892 ps: expected dir 1 row 1 first 0 class 1 cost 21 y -22 x -226, actual dir 1 row 1 first 0 class X cost 21 y -22 x -226
   power_cycle: FAIL 265 mismatches against the model; 265 unknown output words and 0 unknown control samples

The unknown bits first appear in the fill accumulators ``sum_x`` and
``sum_y`` of ``u_consistency`` at their first load in the field, although the
smoothed vector is known in that cycle, and the first word written to a
coarse-row macro already carries them. The RTL, written as a netlist by the
reset check's Yosys script and simulated with the same record and its unknown
start but without the switch-off, writes known words and matches the model in
every phase. The accumulators have no reset, and their next-state gates in the
synthesized netlist take the register's own output, so an unknown old value
can survive a load that discards it in the RTL. Synthesis folds the restart
(``block_x[1:0] == 0``) and the load enable into each sum bit as
``old & enable | ~old & restart``. With enable and restart both 1 this is 1
whatever the old sum is, but a gate simulation gives X for ``1 & X | X & 1``
(gates ``_5977_`` and ``_5978_`` for ``sum_y[0][0]``, and an OR4 of the same
form for ``sum_x[0][12]``). The unknown then spreads through the carries into
the fill word, the coarse-row macro and class bit 1. The floorplan database
gives the same 265 mismatches, and the draw with lower costs showed 40 unknown
classes after power-up, where the sums start unknown again.

The hardware does not depend on the old sums. With the D inputs of all 52 sum
flops forced to 0 during reset, and in a second run to 1, the old floorplan
netlist matched the model in the first field (0 mismatches, forward classes
210 / 199 / 231 / 0 in both runs). The accumulators now clear on the region's
reset, which the RTL applies after every power-up of ``VDD_SW``. A netlist of
that RTL (synthesis and floorplan only) passes with a reference recorded from
the same RTL:

==============  ==========================  ==========================
phase           RTL 77aab9b, floorplan      with the sums' reset, floorplan
                mismatches, classes         mismatches, classes
==============  ==========================  ==========================
before the cut  265, 210 / 51 / 114 / 0     0, 210 / 199 / 231 / 0
VDD_SW off      0, 1,472 / 0 / 0 / 0        0, 1,472 / 0 / 0 / 0
after power-up  0, 982 / 1,531 / 46 / 449   0, 982 / 1,531 / 46 / 449
==============  ==========================  ==========================

.. code-block:: text

   power_cycle: PASS VDD_SW cut and restored mid-stream, nothing unknown past the clamps, every output as the model gives it

The final netlist of run 12 is of RTL 77aab9b, without the reset, and ``make
signoff`` gave the same figures on it as on the placed netlist (265
mismatches before the cut, none after). The proof of the new RTL waits for its
placed and final netlists, and only the draw of seed 1 was run with it.

``tests/power_cycle_bad_input.sh`` runs the check on two copies of the
netlist that ``tests/power_cycle_clamp_open.py`` writes. In the first, the
open input of the clamp on class bit 0 (``u_clamp/u_class0_and``) is tied to
1, and the simulation fails from the cycle of the cut:

.. code-block:: text

   VDD_SW off      2817     48        2816                    0 / 0 / 0 / 0
     clamp outputs 00x first unknown at 2274242 ps
   power_cycle: FAIL 3129 mismatches against the model; 3083 unknown output words and 0 unknown control samples; clamp outputs unknown in 3227 cycles

In the second, the egress register of class bit 0 reads the region's net
instead of the clamp's output, and the boundary check fails before the
simulation:

.. code-block:: text

   power_cycle: FAIL 1 region nets reach VDD without a clamp: region_class[0] -> u_egress/out_data[30]$_DFF_P_.D

Not checked here: the final netlist, supply ramps (the switch is
instantaneous), ``rst_n`` or ``pm_rst_n`` while ``VDD_SW`` is off, the scan
modes, and timing, since the simulation has no delays. The power manager's
steps in the record follow the acknowledges of the RTL, and the netlist's
acknowledges are only compared with the bench's expectation.
