=======================
Checks on bad inputs
=======================

Each of the flow's own checks was run once on a database or constraint set
that breaks it, and failed.

Region supply
=============

``scripts/check_region_supply.tcl`` was run on two copies of run 5's placed
database. In the first, one cell of the switched group
(``u_consistency/_6807_``) was moved to (20, 100) um, outside the fence::

    FAIL group inside fence           5759 group cells, 1 outside the fence {u_consistency/_6807_ (20.00, 100.00)}
    region supply check failed: 1 targets missed

In the second, the same cell was taken out of the group where it stood and
its supply pin moved to VDD, as an always-on repair buffer on a region net
would be::

    FAIL fence exclusive              1 other cells in the fence {u_consistency/_6807_ (194.94, 144.72)}
    FAIL region outputs clamped       6136 nets driven from the region, 5 unclamped loads on VDD u_consistency/_2781_->u_consistency/_6807_/B2:VDD ...
    region supply check failed: 2 targets missed

On the unchanged database all four items passed, with 5,759 group cells and
6,137 nets driven from the region.

Scan swap and exceptions
========================

``floorplan.tcl`` was run on the synthesized database with the crossing
constraints of 48f0a44, which named the synchronizer flops::

    [INFO FLW-0913] Swapped 13266 flops to SDFH scan flops.
    [ERROR FLW-0903] The scan swap changed an exception: set_max_delay -ignore_clock_latency\     -from [get_clocks {vclk}]\     -to [list [get_cells {u_pm_if/u_iso_ack_sync/meta$_SDFF_PP1_}]\ ...

With the present constraints, which bound the paths between the clocks, it
passes.

Floorplan
=========

``scripts/check_floorplan.tcl`` passed on run 6's placed database. On a copy
in which the east macro of the backward median-row pair
(``u_ml_bwd/u_ram1/u_macro``) was mirrored to MY in its own footprint, so
that its pins face away from the channel, it failed on that pair alone::

    FAIL pair ml bwd                  MY east | 14.00 um | MY east, y 142.22
    floorplan check failed: 1 targets missed

Run 5's database, whose fence edge lies on a power rail, fails the fence
item (see the grid record).

Setup
=====

``scripts/check_setup.tcl`` failed on run 5's grid (``PSM-0069`` on VDD_SW
and VSS) before the fence rule, and passed on run 6. Its checks of timing
setup, placement, macros and supplies were then removed, because the
sign-off command makes them (CI's early and placed runs). It now holds only
the flow's own constraints to patterns that match something. Given a copy of
``flow/flow.sdc`` with one added exception on a pin that does not exist
(``CHECK_SDC``, run 7's database), it fails as it should::

    FAIL constraint objects           1 patterns match nothing in flow_bad.sdc {get_pins u_ingress/no_such_register/D}
    setup check failed: 1 targets missed
