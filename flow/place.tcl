source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/place

read_db $::env(BUILD_DIR)/floorplan/merope_rx.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# GLOBAL PLACEMENT
# Cells are spread with a site of padding on each side and legalized without it, so that the repairs of later stages
# find room beside the cells they change. Without it, legalizing the repair at global route moved cells up to 104 um
# and took the worst slack from +0.121 to -1.499 ns (run route-d).
set placement_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$gpl_timing_driven} { lappend placement_args -timing_driven }
global_placement {*}$placement_args

# SRAM PIN CELLS
# Timing-driven placement left the read-data capture registers and the input drivers of some macros hundreds of
# microns from their pins, which broke the pins' load and slew limits (run signoff-2). Each capture register goes to
# its pin's edge, a driver whose net ends only on that macro goes there too, and a net shared with other loads gets
# a buffer at the pin for this macro's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_cells 0
set pin_buffers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set edge_y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + 12 * $dbu : [$box yMin] - 15 * $dbu}]
    set shared_pins [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || [[$load getInst] findITerm CLK] eq "NULL"} continue
                [$load getInst] setLocation $pin_x $edge_y
                incr moved_cells
            }
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set loads [lsearch -all -inline -not [$net getITerms] $driver]
        if {[llength [lsearch -all -inline -not [lmap load $loads {$load getInst}] $macro]] == 0} {
            [$driver getInst] setLocation $pin_x $edge_y
            incr moved_cells
        } else {
            dict lappend shared_pins [$net getName] [list $pin_x [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    dict for {net_name entries} $shared_pins {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
        insert_buffer -buffer_cell $sram_pin_buffer -load_pins [lmap entry $entries {lindex $entry 1}] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $edge_y]] \
            -buffer_name sram_pin_buffer_$pin_buffers -net_name sram_pin_net_$pin_buffers
        incr pin_buffers
    }
}
puts "sram pins: $moved_cells cells moved to macro pin edges, $pin_buffers pin buffers"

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
set_max_transition $signal_slew_max [current_design]
repair_design -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 20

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
    repair_timing -setup -setup_margin $place_setup_margin -repair_tns 20 -skip_buffering
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out/merope_rx.odb

source $::env(FLOW_DIR)/report_place.tcl
source $::env(FLOW_DIR)/floorplan_facts.tcl
