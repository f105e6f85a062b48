=============================================
Placement run 2: legalization in the fence
=============================================

The second run of variant ``main`` placed globally and then failed detailed
placement, as an earlier attempt had::

    [INFO DPL-0034] Detailed placement failed on the following 74 instances:
    [INFO DPL-0035]  place10840
    [INFO DPL-0035]  place10823
    ...
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis
=========

Slivers beside the coarse-row macros were suspected first, and are not the
cause. The west column stands on the fence's west edge, the east column ends
0.020 um short of its east edge and the top macros 0.018 um short of its north
edge, all less than a site and inside the 2 um halo, so no row piece is left
beside a macro.

Every one of the 74 cells was outside the switched group but placed inside
the fence (x 189 to 219 um, y 118 to 215 um). 72 were buffers that repair
had added during timing-driven global placement, on always-on nets into the
region: buffer trees of high-fanout controls, and buffers on smoothing
outputs. The placer gave them the centre of their loads, and the fence is exclusive, so
legalization had to move them out. West of the fence above y = 138 um stand
the median-row macros, and the nearest free rows lay 30 to 120 um away,
beyond the legalizer's reach of 500 sites and 100 rows. Two smoothing cells
had been left in the fence in the same way.

Fix
===

``place.tcl`` runs before detailed placement. A cell that the flow added
joins the switched group when all its inputs come from the group or when it
drives nothing but the group, repeated until nothing more joins. Trees that
feed only the region therefore move into it, on VDD_SW, while a cell that
also feeds always-on logic stays out. Cells named by synthesis or by the RTL
never change domain, and the clamps are the boundary. Every always-on cell
still inside the fence is then set just south or west of it, on a row, and
legalized from there.

=================================  =================  ==================
                                   before             after
=================================  =================  ==================
cells added to the switched group  0                  339
always-on cells moved out          0                  63
cells that failed legalization     74                 0
largest legalization move          not reached        34.3 um
=================================  =================  ==================

The region check (``scripts/check_region_supply.tcl``) then found every group
cell inside the fence on VDD_SW, no other cell in it, and no net from the
region reaching VDD logic other than the clamps.
