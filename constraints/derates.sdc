# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs and setup checks get
# twice the logic's derate to cover the slow corner.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories
