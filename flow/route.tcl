source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/route

read_db $::env(BUILD_DIR)/cts/merope_rx.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO PIN DIODES
# The SRAM abstracts carry no antenna data, so check_antennas cannot protect nets that cross a macro edge. A diode
# goes beside every macro input on a logic net and beside every gate that a macro output drives.
set diode_master [$db findMaster $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master macro_pin_diode_$diode_count]
    incr diode_count
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_side_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + 2 * $dbu : [$box yMin] - 4 * $dbu}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {[$iterm isInputSignal]} {
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set pin_box [$iterm getBBox]
            add_diode $net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin_side_y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set load_box [[$load getInst] getBBox]
                add_diode $net [$load_box xMin] [$load_box yMin]
            }
        }
    }
}
puts "antenna: $diode_count diodes at macro pins"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Routed lengths show long nets that the placement estimate missed, so slew and timing are repaired once more
# on the global routes. Every repair is legalized and its nets routed again before the next step.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
write_db $out/global_route.odb

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    puts [format "slack at global route: %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# DETAILED ROUTE
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/merope_rx.odb
