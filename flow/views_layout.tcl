source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/views

read_db $::env(BUILD_DIR)/final/merope_rx.odb

# ABSTRACT
# Every layer that the block uses is obstructed over the extent of its shapes, so the chip routes nothing across
# the block below TopMetal2.
write_abstract_lef -bloat_occupied_layers $out/merope_rx.lef

# NETLISTS
write_verilog -remove_cells [concat $fill_cells $antenna_diode] $out/merope_rx.v
write_verilog -include_pwr_gnd $out/merope_rx_physical.v
puts "views: abstract and netlists of [llength [[ord::get_db_block] getInsts]] instances"
