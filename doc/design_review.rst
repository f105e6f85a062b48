=====================
mvpp design review
=====================

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan. Each finding below is a case that failed on the plan
as it stood. The specification carries every fix. The last column names the
test or run that shows the case, and says where that is still missing.

First review
============

=====  ========  ===============================================  ==============================================  ==============================================
id     severity  failing case                                     fix                                             covered by
=====  ========  ===============================================  ==============================================  ==============================================
R1     serious   With 84 um macros flush north and south, the     Macros grouped by stage, a zone table for the   Per-zone utilization of the first placement,
                 central band was 86 to 97% full while the        floorplan, every zone at or below 65% at        from the floorplan check, with the density
                 channels and the east column sat at 6 to 25%.    placement.                                      picture in the run records.
R2     serious   The region's channel was 5.6 um for about        Fence in the north part of the east column,     First placement's zone table, and grid and ir
                 960 um2 of logic, and a 39 um fence could miss   about 52 x 132 um with a 15 um channel, and a   with two or more VDD_SW sources in the fence.
                 every bump of a 45 um grid.                      bump column on its centre line.
R3     serious   A region reset ending during backward row        A coarse row is valid only when all four block  Bench run ``test=region_reset``, releasing the
                 4m + 1 left coarse row m unknown but marked      rows were averaged after the reset, starting    reset at each of the four row phases. The
                 valid.                                           with the plain write of the first.              power-cycle proof is not run yet.
R4     serious   Isolation taken only at an input row start       Row-start flag carries isolation to the         Bench run ``test=game_mode``: requests at row
                 stalls on an idle stream and splits an output    clamps, and an immediate change when the block  starts at the minimum row gap, and on an idle
                 row between checked and clamped classes.         is empty.                                       stream.
R5     moderate  Settings changed at the next row's first beat    Settings banks, selected by every slot's bank   Bench run ``test=settings``: settings after
                 while about 25 outputs of the previous row are   number.                                         every row.
                 in flight, so one output row mixes settings.
R6     moderate  A field height of 1 or 2 modulo 4 needs a        Heights are multiples of 4 from 16 to 1,080;    Bench runs ``test=heights`` (a last row at
                 seventh coarse row.                              another height is a protocol error.             height 18 sets ``out_error``, 16 and 20 do
                                                                                                                  not) and ``test=protocol`` (P9 at height 8).
R7     moderate  A crossing bound of one vclk period exceeds      Crossings bounded at 800 ps.                    ``signoff run --early`` in CI.
                 the locked 840 ps maximum.
R8     moderate  The clamp-enable register shifts with a VDD      Clamp enable gated with ``scan_mode`` in the    Scan shift simulation of all eight chains (not
                 chain and closes the region's scan output.       clamp wrapper.                                  run yet) and func_on timing of the enable.
R9     moderate  Pairs grouped by direction send about 960        Pairs grouped by stage: input rows west,        Global-route congestion map of the first
                 prefetch wires across the densest band.          median rows in the middle.                      placement (not run yet).
R10    moderate  Locked ``cells`` allows 150,000 cells.           No change: the ceiling is twice the estimate,   First synthesis cell count by unit, in the
                                                                  and ``MEDIAN_CANDIDATES`` sets the size.        run records.
=====  ========  ===============================================  ==============================================  ==============================================

Second review
=============

=====  ========  ===============================================  ==============================================  ==============================================
id     severity  failing case                                     fix                                             covered by
=====  ========  ===============================================  ==============================================  ==============================================
S1     serious   An immediate isolation change, taken while the   The immediate rule applies only when no row or  Bench run ``test=game_mode``: the request
                 consistency stages are empty but a row is in     flush is open at the ingress and no slot is in  reaches vclk about 4 cycles after a forward
                 the median, is undone by that row's older flag.  any stage up to the egress register.            row starts on an empty pipeline.
S2     serious   A fast re-entry into game mode reads a stale     Four-phase handshake on ``pm_iso`` and          Bench run ``test=game_mode``: shortest
                 ``pm_iso_ack`` and cuts VDD_SW with the clamps   ``pm_sw_rst_n``, stated in the port protocol.   re-entry with the handshake, and a check that
                 open.                                                                                            the clamps are closed whenever ``pm_sw_rst_n``
                                                                                                                  falls on a high ``pm_iso_ack``.
S3     serious   A ``pm_rst_n`` pulse alone, with VDD_SW off,     The ``pm_iso`` register, its synchronizer and   Bench run ``test=resets_off``: ``rst_n`` and
                 resets the ``pm_iso`` register to 0 and opens    the clamp enable reset to isolated and stay so  ``pm_rst_n`` alone in mid-traffic with VDD_SW
                 the clamps on the unpowered region.              until a low ``pm_iso`` is sampled.              off. Also ``test=resets_isolated``.
S4     serious   Buffers that repair and the clock tree add       New cells on region-internal nets join the      ``scripts/check_region_supply.tcl`` in CI on
                 between region flops get top-level names, sit    region's group and supply after every repair,   the placed database (run rtl-timing-5: 5,972
                 outside the fence on VDD and are fed by          tree and ECO step, and a netlist check holds    region nets, none with an unclamped VDD
                 unclamped region nets.                           that clamps are the only VDD loads of region    load), and on run 18's final database after
                                                                  nets.                                           the tree and the routed ECO (6,274 region
                                                                                                                  nets, none with an unclamped VDD load).
S5     moderate  Settings sent during a field-end flush may       Both flush rows use the bank of the field's     Bench run ``test=settings``: settings inside
                 reach only the second flush row.                 last input row.                                 every field-end flush.
S6     moderate  With 16-block rows a configuration beat after    Three setting banks, so a row's bank outlives   Bench run ``test=settings`` at W = 16 and 24,
                 the flush cycles changes the settings of the     every slot of that row.                         settings after every row.
                 row before it.
=====  ========  ===============================================  ==============================================  ==============================================

A risk was raised without a failing case: a 45 um checkerboard gives each rail
one bump per 4,050 um2, sparser than the kit notes' passing case, so the M8 and
M9 straps are sized from the first drop map.
