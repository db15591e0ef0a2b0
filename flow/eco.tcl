source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/eco

read_db $::env(BUILD_DIR)/route/merope_rx.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# EXTRACTED TIMING
# The routed database is extracted in a session of its own, because extraction drops the router's patches.
read_spef $out/route.spef
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    puts [format "eco: routed %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/routed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt

# ANTENNAS
# Rebuffering and timing repair on the routed database stop with RSZ-0074, since the global routes of a fresh session
# do not match the wires. Timing is closed before routing, and this stage mends only what the router leaves.
set rounds 0
while {[check_antennas] > 0 && $rounds < $eco_antenna_rounds} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $out/antenna.rpt
puts "eco: $rounds antenna rounds"

write_db $out/merope_rx.odb
