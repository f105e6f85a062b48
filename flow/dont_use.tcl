# Cells that synthesis and repair must not pick (DONT_USE_CELLS): the SLVT
# flavour, which only the planned clock tree places, the thin x1p and xp
# cells, the scan flops and clock gates that the flow places itself, and
# DFFHQx4. The flow's floorplan and detailed-placement sessions mark none of
# them, so a repair there could pick any: run 33's setup repair ahead of
# legalization (place.tcl) took 24 SLVT cells, two SLVT scan flops among them,
# and one xp cell. This is sourced first in every session of the flow that
# resizes or buffers.
set_dont_use $::env(DONT_USE_CELLS)
