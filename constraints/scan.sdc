# chains 0 to 6 and the test controls on vclk
set vclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set vclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set vclk_scan_delay [expr {0.4 * $vclk_period}]
set_input_delay {*}$vclk_outside -max $vclk_scan_delay $vclk_scan_inputs
set_input_delay {*}$vclk_outside -min 0 $vclk_scan_inputs
set_output_delay {*}$vclk_outside -max $vclk_scan_delay $vclk_scan_outputs
set_output_delay {*}$vclk_outside -min 0 $vclk_scan_outputs

# chain 7 on pm_clk
set pm_clk_scan_delay [expr {0.4 * $pm_clk_period}]
set_input_delay {*}$pm_clk_outside -max $pm_clk_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$pm_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pm_clk_outside -max $pm_clk_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$pm_clk_outside -min 0 [get_ports {scan_out[7]}]
