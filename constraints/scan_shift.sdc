# The flow reads a copy of this file from its own folder, so the shared parts
# are found from the project root that the flow exports.
set constraints [expr {[info exists ::env(MVPP_ROOT)] ? "$::env(MVPP_ROOT)/constraints" : "constraints"}]

set vclk_period 10000
set pm_clk_period 10000
source $constraints/clocks.sdc

# test mode, clamps open
set_case_analysis 1 [get_ports scan_mode]
# shift, scan flip-flops take their scan inputs and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc

set ingress_delay [expr {0.4 * $vclk_period}]
set egress_delay [expr {0.4 * $vclk_period}]
set power_manager_delay [expr {0.4 * $pm_clk_period}]
source $constraints/interfaces.sdc

source $constraints/crossings.sdc
