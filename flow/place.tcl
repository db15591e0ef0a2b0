source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/place

read_db $::env(BUILD_DIR)/floorplan/merope_rx.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# GLOBAL PLACEMENT
set placement_args [list -density $place_density]
if {$gpl_timing_driven} { lappend placement_args -timing_driven }
global_placement {*}$placement_args

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

write_db $out/stitched.odb

# CONSTRAINT CHECK
# The stitched netlist is checked with scan_en still held by case analysis.
read_sdc $::env(FUNC_SDC)
with_output_to_variable setup_problems { check_setup -verbose }
set heading ""
set unconstrained {}
set report [open $out/check_setup.rpt w]
foreach line [split $setup_problems "\n"] {
    if {[string match "Warning:*" $line]} { set heading $line }
    if {[string match "*unconstrained endpoints*" $heading]} {
        set name [string trim $line]
        if {[string match "  *" $line]} { lappend unconstrained $name }
    } elseif {$line ne ""} {
        puts $report $line
    }
}
puts $report "unconstrained endpoints: [llength $unconstrained]"
foreach name $unconstrained { puts $report "  $name" }
close $report

# REPAIR
# scan_en is freed for repair so that the shift paths from Q to SCD stay visible to it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 20

# Repair strings rebuffer cells along side paths and then gives up on them. Chained ones are removed and the paths
# are sized again without new buffers. An empty list would strip every buffer, so it is never passed.
set chained {}
foreach cell [get_cells rebuffer*] {
    set inst [sta::sta_to_db_inst $cell]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
    set next_is_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    set previous_is_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    if {$next_is_rebuffer || $previous_is_rebuffer} { lappend chained [$inst getName] }
}
puts "removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 20 -skip_buffering
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out/merope_rx.odb

source $::env(FLOW_DIR)/report_place.tcl
source $::env(FLOW_DIR)/floorplan_facts.tcl
