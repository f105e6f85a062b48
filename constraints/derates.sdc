# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only (0.7 V, 25 C), so their arcs and
# checks are scaled by the kit's own corner ratios, first table entry, with the
# on-chip variation on top. Clock-to-output of the sequential cells is 1.40 to
# 1.56 times the typical value at SS and 0.69 to 0.77 times at FF, which gives
# late 1.56 x 1.05 and early 0.69 x 0.95. Flip-flop setup is up to 2.01 times
# the typical value at SS (DFFHQNx1), and hold moves by at most 5.3 ps, so the
# 50 ps setup is charged 2.01 x 1.05 and the 50 ps hold 55.3 / 50 x 1.05.
# These remain estimates until the memories have views at the corners.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.66 -cell_delay $memories
set_timing_derate -late 1.64 -cell_delay $memories
set_timing_derate -late 2.11 -cell_check $memories
set_timing_derate -early 1.16 -cell_check $memories
