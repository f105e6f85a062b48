# Functional constraints with the test inputs left free, so that repair also
# sees the scan shift and clamp paths. Sign-off reads its own file per mode.
set constraints [expr {[info exists ::env(MVPP_ROOT)] ? "$::env(MVPP_ROOT)/constraints" : "constraints"}]

set vclk_period 841.7
set pm_clk_period 20000
source $constraints/clocks.sdc

source $constraints/derates.sdc

set ingress_delay 340
set egress_delay 420
set power_manager_delay 10000
source $constraints/interfaces.sdc

source $constraints/crossings.sdc
