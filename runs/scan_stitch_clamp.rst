===========================================
Placement run 1: chain 6 misses its clamp
===========================================

The first placement of variant ``main`` (five median candidates, core of
222 x 220 um) stopped in global placement, where ``scan_stitch.tcl`` stitches
the chains::

    [INFO FLW-0948] Scan chain 5 holds 1972 flops.
    [ERROR FLW-0945] No tied clamp input found behind scan_out[6].
    Error: global_place_skip_io.tcl, 17 FLW-0945

Chain 6 leaves the region through the clamp, so the stitch walks back from
``scan_out[6]`` to the clamp input that the RTL ties low. Synthesis had put a
top-level buffer (``_422_``, BUFx2) between the clamp's AND gate and the
port, and the walk stopped at the first cell outside ``u_clamp``.

The walk now passes through buffers outside the clamp. From run 2 on, chain
6 was stitched through ``u_clamp/u_scan_and/A`` with 1,269 flops, and in run
3 the floorplan check traced all eight chains to their ports.

=====================  =================  =====================
                       before             after
=====================  =================  =====================
stage reached          global placement   detailed placement
chain 6                not stitched       1,269 flops, clamped
=====================  =================  =====================
