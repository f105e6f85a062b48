=================================================
Placement run 5: the region's ground cut off
=================================================

Run 5 placed RTL f94add0 (input register at the west edge, slot control
decoded a cycle ahead) in the new outline of 224.5 x 224.1 um. The
floorplan and region checks passed, and the setup check failed on the grid::

    PASS grid VDD                     connected, 76783 pins
    FAIL grid VDD_SW                  PSM-0069
    FAIL grid VSS                     PSM-0069

    [WARNING PSM-0038] Unconnected shape on net VDD_SW at (174.690um, 94.221um) - (174.798um, 94.239um), layer: M1.
    [WARNING PSM-0039] Unconnected instance u_consistency/_6418_/VDD at location (184.680um, 94.230um).

The VSS report listed 9,187 unconnected shapes, every VSS rail, strap and
macro pin inside the fence. The region's grid has its own straps up to M9,
and the always-on grid stops short of the fence (its M9 straps end 1 um
below it, its M8 straps 19 um west of it), so the two ground grids meet only
on the row rail along the fence's south edge. Rows alternate, and a row edge
carries VSS only every second row. The first outline put the edge on row
326, a ground rail shared by both sides. The new outline put it on row 341,
a power rail, where the row below needs VDD and the fence's first row
VDD_SW. That rail went to neither grid, and the region's ground had no path
to the always-on ground.

The fence now grows by one row when its south edge would fall on a power
rail, and the floorplan check fails unless the edge is a ground rail. Held
to the new rule, run 5's database fails as it should::

    FAIL fence                        EXCLUSIVE, 52.00 x 132.03 um at the north-east corner, south edge on a power rail

Joining the grounds by one row rail is enough for the connection checks but
leaves the region's ground current a narrow path. The static drop of VSS in
the region is not judged yet, and a wider join (the M9 straps run on the
same x on both sides of the fence) is the first remedy if it fails.

Placed timing of run 5 at the slow corner, with the flow's constraints:

====================  ==================  ==================
                      run 3 (48f0a44)     run 5 (f94add0)
====================  ==================  ==================
setup WNS             -315.2 ps           -307.0 ps
setup TNS             -122.4 ns           -23.1 ns
failing endpoints     1,069               249
hold WNS (fast)       -12.6 ps            -12.6 ps
cell area             11,311 um2          11,421 um2
====================  ==================  ==================

The worst paths now start at the median-row buffer's read-valid register
(``u_ml_fwd/u_ram0/read_valid_q``) and end in the smoothing window, and
were changed in the RTL after this run (1835b9b).
