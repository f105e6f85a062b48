=======================
Outline from placement
=======================

The first complete placement (run 3, core 222 x 220 um) measured 11,464 um2
of standard cells and taps: the scan netlist's 11,225 um2, port and repair
buffers, and taps. It was 51.4% of the area free of macros and every zone was
within 65%, but that leaves nothing for the clock tree, hold buffers and
timing repair, which the final database's utilization includes. The kit's
notes give 8 to 24% of growth from the scan netlist to routing. Placement had
already added 2%, and 10% more is allowed here.

============================================  ==============  ==================
item                                          value           source
============================================  ==============  ==================
placed cells and taps                         11,464 um2      run 3, floorplan
                                                              check
tree, hold and repair allowance               10%             kit notes
final cell area                               12,610 um2
utilization target                            53%             specification
area free of macros                           23,790 um2      12,610 / 0.53
8 x fakeram7_256x256, 33.25 x 84 um           22,344 um2
6 x fakeram_256x64, 16.72 x 42 um             4,213 um2
core area                                     50,350 um2
core, rounded to sites and rows               224.532 x       4,158 sites of
                                              224.100 um      0.054 um, 830 rows
                                                              of 0.27 um
die (2.16 um margin)                          228.852 x
                                              228.420 um
============================================  ==============  ==================

The new core is 50,318 um2, so the final area at 12,610 um2 comes to 53.1%.
The macros keep their places relative to the core edges, so the extra height
goes to the central band (52.0 to 56.1 um) and to the south part of the east
column, and the extra width to the gap between the input-row and median-row
pairs (9.0 to 11.5 um). The fence keeps its 52 x 132 um at the north-east
corner, so its centre, and the bump grid that is placed on it, moves from
(198.153, 156.195) to (200.691, 160.245).
