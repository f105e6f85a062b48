# setup repair before legalization
# Placement leaves some register outputs on long wires and some nets that
# cross units on small drivers. They are repaired here, ahead of the tree, so
# that the placed design is judged without them, and the buffers that repair
# adds then join the switched group like the tree's buffers do.
# this session marks no dont-use cell of its own
source $::env(FLOW_DIR)/dont_use.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_gate_cloning

# switched group and fence
source $::env(FLOW_DIR)/region_group.tcl
