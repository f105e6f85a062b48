set request_ports [get_ports {pm_rst_n pm_iso pm_sw_rst_n}]
set_input_delay {*}$pm_clk_outside -max $power_manager_delay $request_ports
set_input_delay {*}$pm_clk_outside -min 0 $request_ports

set acknowledge_ports [get_ports {pm_iso_ack pm_sw_rst_ack}]
set_output_delay {*}$pm_clk_outside -max $power_manager_delay $acknowledge_ports
set_output_delay {*}$pm_clk_outside -min 0 $acknowledge_ports
