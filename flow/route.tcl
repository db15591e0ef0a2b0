set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/route

read_db $::env(BUILD_DIR)/cts/merope_rx.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPINE
# The base revision's spine keeps its partial blockage through placement, so that its logic leaves the spine to the
# estimator as in the final revision. Legalization treats that blockage as a full one, so a cell added from here on
# (hold buffers, diodes) beside the spine was legalized away from its pin: in release-1 an antenna diode for a gate at
# the spine's west edge landed 68 to 87 um away, and the net stayed over the ratio after five ECO rounds. From the
# routing stage on, the blockage has served its purpose and goes. The final revision has an exclusive fence there
# instead, which stays.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $spine_max_density} {
        odb::dbBlockage_destroy $blockage
        puts "route: the spine's placement blockage is removed"
    }
}

# SHIFT HOLD AND REMOVAL
# route_shift.tcl listed the shift-mode hold and removal misses of the tree stage's database. They are padded before
# global routing, so that its repairs see the delay cells.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/shift_read.tcl
set shift_prefix shift_hold
set shift_setup_margin $route_setup_margin
source $::env(FLOW_DIR)/shift_pad.tcl
set_case_analysis 0 [get_ports scan_en]
detailed_placement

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
# A first pass that ends with overflow is run again with the derating of route_layer_adjustment_retry. The base
# routes on the first pass; the final revision overflowed by 29 at the mouths of the channel between check_even and
# deint_bank0 (run release-1), where the bank's wires pass beside check_even to the spine.
# The report is written only when there is congestion.
file delete -force $out/congestion.rpt $out/congestion_retry.rpt
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set congestion [open $out/congestion.rpt]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
}
if {$overflow} {
    puts "route: $overflow congested edges after the first global route, routing again with less derating"
    foreach {layer adjustment} $route_layer_adjustment_retry {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 30 -congestion_report_file $out/congestion_retry.rpt -verbose
}

# REPAIR AT GLOBAL ROUTE
# Routed lengths show long nets that the placement estimate missed. Each step is legalized and its nets routed again
# before the next, and its slack is printed, so that a step that loses slack can be found.
proc report_step {step} {
    estimate_parasitics -global_routing
    puts [format "step: %-16s setup slow %.3f total %.3f, hold slow %.3f typ %.3f fast %.3f" $step \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner slow] \
        [worst_slack -min -corner typ] [worst_slack -min -corner fast]]
}

proc route_changes {step} {
    global out
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_$step.rpt
    report_step $step
}

set_max_transition $signal_slew_max [current_design]
unset_case_analysis [get_ports scan_en]
report_step "global route"

# SLEW AND CAPACITANCE
# No wire length limit: with the global routes' own parasitics it only added buffers, and took the worst slack from
# -0.828 to -2.431 ns at slow (run route-b2, against -0.827 without it in route-d).
foreach port $electrical_free_ports { unset_case_analysis [get_ports $port] }
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
foreach port $electrical_free_ports { set_case_analysis 0 [get_ports $port] }
route_changes repair_design

# SETUP, THEN HOLD
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
route_changes setup
repair_timing -hold -hold_margin $hold_slack_margin -setup_margin $route_setup_margin -max_buffer_percent 5
route_changes hold

# SECOND PASS
# Rerouting after the repairs lengthens some nets again, so setup and hold get one more pass on the final routes.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_slack_margin -setup_margin $route_setup_margin -max_buffer_percent 2
route_changes final

# DECOUPLING CELLS
# Decaps go in before detailed routing, so that the router sees their Metal1; placed after it they broke the Metal1
# spacing rule.
source $::env(FLOW_DIR)/decap.tcl
global_connect

# ANTENNAS
# Diodes placed from the global routes cost 1.0 ns of setup at slow for 266 estimated violations (run route-b1),
# so antennas are mended only after detailed routing, on the real wires, by the ECO stage's rounds.
check_placement -verbose
global_connect
write_db $out/global_route.odb

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow typ fast} {
    puts [format "slack at global route: %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/global_route_electrical.rpt
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} { exit }

# DETAILED ROUTE
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/merope_rx.odb
