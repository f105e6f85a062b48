# The only paths between the clocks end on the first stages of the two-flop
# synchronizers in u_pm_if, so the bound is set between the clocks. Naming the
# flops would tie it to instances that the scan swap rebuilds.
# The bound only keeps a first stage's input settled within a vclk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pm_clk] -to [get_clocks vclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks pm_clk]

# No hold relation exists between asynchronous clocks, the synchronizer absorbs any edge.
set_false_path -hold -from [get_clocks pm_clk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks pm_clk]
