set vclk_synchronizers [get_cells {u_pm_if/u_iso_sync/meta* u_pm_if/u_sw_rst_sync/meta*}]
set pm_clk_synchronizers [get_cells {u_pm_if/u_iso_ack_sync/meta* u_pm_if/u_sw_rst_ack_sync/meta*}]

# The clocks are asynchronous and each request enters a two-flop synchronizer,
# so the bound only keeps the first stage's input settled within a vclk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pm_clk] -to $vclk_synchronizers
# The acknowledges enter two-flop synchronizers in pm_clk, bounded as the requests.
set_max_delay 800 -ignore_clock_latency -from [get_clocks vclk] -to $pm_clk_synchronizers

# No hold relation exists between asynchronous clocks, the synchronizer absorbs any edge.
set_false_path -hold -from [get_clocks pm_clk] -to $vclk_synchronizers
# No hold relation exists between asynchronous clocks, the synchronizer absorbs any edge.
set_false_path -hold -from [get_clocks vclk] -to $pm_clk_synchronizers
