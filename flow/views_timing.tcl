# Only this corner is loaded. With several corners in one session, the fast model takes the slow corner's
# clock-to-output, which would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set ::view_corners [list $corner]
source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/views

read_db $::env(BUILD_DIR)/final/merope_rx.odb
read_spef $out/merope_rx_$corner.spef
set ::clock_tree_built 1
read_sdc $out/merope_rx_func_model.sdc

puts [format "views: %s setup worst %.3f, hold worst %.3f" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name merope_rx_$corner -cell_name merope_rx $out/merope_rx_$corner.lib
