set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/route

# The tree stage's database is timed in shift in a session of its own, and route.tcl pads the list.
read_db $::env(BUILD_DIR)/cts/merope_rx.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/shift_list.tcl
