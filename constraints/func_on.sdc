# The flow reads a copy of this file from its own folder, so the shared parts
# are found from the project root that the flow exports.
set constraints [expr {[info exists ::env(MVPP_ROOT)] ? "$::env(MVPP_ROOT)/constraints" : "constraints"}]

set vclk_period 841.7
set pm_clk_period 20000
source $constraints/clocks.sdc

# functional mode, scan flip-flops take their data inputs
set_case_analysis 0 [get_ports scan_mode]
# functional mode, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc

set ingress_delay 340
set egress_delay 420
set power_manager_delay 10000
source $constraints/interfaces.sdc

source $constraints/crossings.sdc
