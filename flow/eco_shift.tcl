source $::env(FLOW_DIR)/read_views.tcl
set out $::env(ECO_DIR)

# The routed layout is timed from its extraction in a session of its own, and the list goes to the ECO session.
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_spef -corner slow $out/route_max.spef
read_spef -corner fast $out/route_min.spef
source $::env(FLOW_DIR)/shift_list.tcl
