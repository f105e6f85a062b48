# dont-use cells first: global_route.tcl of the flow marks them only after
# this hook
source $::env(FLOW_DIR)/dont_use.tcl

# global routing resources and the clock nets' layers (route_layers.tcl)
source $::env(FLOW_DIR)/route_layers.tcl

source $::env(FLOW_DIR)/region_legalize.tcl

# repair margins at global routing
# Run 13 lost 28.5 ps of setup (-11.3 to -39.8 ps) and at least 12.7 ps of
# hold (5 ps margin to -7.7 ps) between the global route's estimate and the
# routed extraction, so the repair after global routing keeps margins of its
# own.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

