create_clock -name vclk -period $vclk_period [get_ports vclk]
create_clock -name pm_clk -period $pm_clk_period [get_ports pm_clk]

set_clock_uncertainty -setup 25 [get_clocks {vclk pm_clk}]
set_clock_uncertainty -hold 8 [get_clocks {vclk pm_clk}]
