==========================================
First synthesis and the median candidates
==========================================

The block was synthesized twice from commit 48f0a44 with the flow's settings
(hierarchical, ``-noabc``, LVT and RVT at the slow corner), once with
``MEDIAN_CANDIDATES`` = 5 (variant ``main``) and once with 9 (variant
``n9``). Cells were counted by unit from ``1_2_yosys.v`` with
``scripts/cell_count.py``, whose total matches the 74,218 cells (14 of them
macros) that Yosys reports for variant ``main``.

===============  ==============  ==============  ===============  ===============
unit             cells at N = 5  cells at N = 9  area at 5 (um2)  area at 9 (um2)
===============  ==============  ==============  ===============  ===============
u_ingress        2,033           2,033           264              264
u_ib_bwd         4,750           4,754           690              691
u_ib_fwd         4,749           4,872           690              692
u_median         24,898          37,303          3,474            5,205
u_ml_bwd         4,823           4,823           695              695
u_ml_fwd         4,813           4,813           693              693
u_smooth         21,290          21,431          2,801            2,811
u_consistency    5,713           5,754           807              808
u_clamp          6               6               0.4              0.4
u_egress         797             783             121              120
u_pm_if          50              50              6                6
u_rst_sync       6               6               1                1
top level        276             276             26               26
total            74,204          86,904          10,269           12,013
===============  ==============  ==============  ===============  ===============

Both counts exceed the planned 50,000 cells, by 24,204 (48%) at five
candidates and by 36,904 (74%) at nine. The median is the only unit that
moves with the parameter, at about 3,100 cells a candidate. Five candidates
come nearest 50,000 and are kept, so the RTL default stays at 5. Both counts
are below the specification's ceiling of 100,000 cells.

Against the plan's estimate, the smoothing is twice its size (21,290 against
10,000 cells), the line buffers hold 4,800 cells each against 1,250, and the
consistency unit 5,713 against 4,000. The median at five candidates is near
its estimate for nine. The cell area of 10,269 um2 before scan, against the
plan's 12,000 um2 after scan, tree and repair, is what sizes the outline in
the placement records.

Synthesis took 6 min 52 s for ``main`` on one core and 8 min 14 s for ``n9``.
