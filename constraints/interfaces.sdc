# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]
set pm_clk_outside [at_mean_arrival pm_clk]

source $constraints/ingress.sdc
source $constraints/egress.sdc
source $constraints/power_manager.sdc
source $constraints/reset.sdc
source $constraints/scan.sdc
