set_input_delay {*}$vclk_outside -max [expr {0.4 * $vclk_period}] [get_ports rst_n]
set_input_delay {*}$vclk_outside -min 0 [get_ports rst_n]
