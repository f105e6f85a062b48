set ingress_ports [get_ports {in_valid in_data[*]}]
set_input_delay {*}$vclk_outside -max $ingress_delay $ingress_ports
set_input_delay {*}$vclk_outside -min 0 $ingress_ports
