# top metal resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The extraction rules' sheet values are used.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# switched supply
# The final report connects every cell by the global rules, which would put
# the region back on VDD. The region is connected here and the rules are then
# removed, so that the report's own pass changes nothing.
source $::env(FLOW_DIR)/region_supply.tcl
foreach rule [[ord::get_db_block] getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
