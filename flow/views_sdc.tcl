# The port budgets refer to the register nearest the mean clock arrival, so the mode's constraints are read onto the
# extracted layout at every corner before they are written out.
set mode $::env(VIEW_MODE)
set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/views

read_db $::env(BUILD_DIR)/final/merope_rx.odb
foreach corner $::view_corners { read_spef -corner $corner $out/merope_rx_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)

write_sdc -no_timestamp $out/merope_rx_$mode.sdc
puts "views: $mode constraints"
