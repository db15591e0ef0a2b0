source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/final

read_db $::env(BUILD_DIR)/eco/merope_rx.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl

# FILL
# Plain fill cells only, because decap cells placed after routing break the Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/merope_rx.odb
write_def $out/merope_rx.def
write_verilog $out/merope_rx.v
write_verilog -include_pwr_gnd $out/merope_rx_power.v

# FINAL TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/merope_rx.spef
read_spef $out/merope_rx.spef
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    puts [format "slack: extracted %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 > $out/worst_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 > $out/worst_hold.rpt
report_design_area
