read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_STDCELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) { read_liberty $lib }
read_verilog bad.v
link_design merope_rx
# core: macro 702.83 x 136.97 plus 30 um of rows below it
initialize_floorplan -die_area {0 0 730 190} -core_area {10.08 7.56 719.92 182.44} -site CoreSite
make_tracks
set block [ord::get_db_block]
set macro [$block findInst u_decoder.posterior0_lo.macro]
$macro setOrient R0
$macro setLocation [expr {int(12.0*1000)}] [expr {int((182.44-136.97-0.2)*1000)}]
$macro setPlacementStatus FIRM
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1
global_placement -skip_initial_place -density 0.9
detailed_placement
check_placement
write_def bad.def
