set egress_ports [get_ports {out_valid out_data[*] out_error}]
set_output_delay {*}$vclk_outside -max $egress_delay $egress_ports
set_output_delay {*}$vclk_outside -min 0 $egress_ports
