source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/place

read_db $::env(BUILD_DIR)/floorplan/merope_rx.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# ESTIMATOR FENCE
# The final revision's noise-variance estimator goes in the spine between the west and middle columns, which the
# floorplan holds for it (doc/plan.rst). Without a fence it landed east of the spine, at x 1547-1892 um (run
# final-route-1). Its named cells seed a group. An unnamed logic cell joins when every load of its output is in the
# group (logic that only feeds the estimator) or every driver of its inputs is (logic that only the estimator
# feeds), until no cell changes; cells that also serve other units stay out. The group is fenced to the spine's
# box. The base has no such cells and no fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set estimator_fenced 0
set estimator_members [dict create]
foreach inst [$block getInsts] {
    if {[string match $estimator_pattern [$inst getName]]} { dict set estimator_members [$inst getName] 1 }
}
proc estimator_joins {inst} {
    upvar estimator_members estimator_members
    set loads_inside 1
    set drivers_inside 1
    set seen 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set seen 1
        if {[llength [$net getBTerms]]} { return 0 }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && ![dict exists $estimator_members [[$load getInst] getName]]} { set loads_inside 0; break }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $estimator_members [[$driver getInst] getName]]} { set drivers_inside 0 }
        }
        if {!$loads_inside && !$drivers_inside} { return 0 }
    }
    return $seen
}
if {[dict size $estimator_members]} {
    set named [dict size $estimator_members]
    set estimator_candidates [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^_[0-9]+_$} [$inst getName]]} { dict set estimator_candidates [$inst getName] $inst }
    }
    set check [dict keys $estimator_candidates]
    while {[llength $check]} {
        set next [dict create]
        foreach name $check {
            if {[dict exists $estimator_members $name]} continue
            set inst [dict get $estimator_candidates $name]
            if {![estimator_joins $inst]} continue
            dict set estimator_members $name 1
            # Its neighbours are looked at again in the next pass.
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $estimator_candidates $other_name] && ![dict exists $estimator_members $other_name]} {
                        dict set next $other_name 1
                    }
                }
            }
        }
        set check [dict keys $next]
    }
    # The spine's partial blockage goes: legalization treats it as a full one, which pushed every fenced cell out
    # of the spine and left the base's spine empty (0 cells after placement in signoff-3), and check_placement
    # reported the fenced cells as not placed in rows (DPL-0004). The fence's box is the blockage's, snapped
    # inward to the sites and rows; being exclusive, it keeps every other cell out, as the blockage did.
    set spine NULL
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] == $spine_max_density} { set spine $blockage }
    }
    if {$spine eq "NULL"} { error "estimator fence: the spine's blockage is not in the floorplan" }
    set spine_box [$spine getBBox]
    set row [lindex [$block getRows] 0]
    set site_x [[$row getSite] getWidth]
    set site_y [[$row getSite] getHeight]
    set origin_x [[$row getBBox] xMin]
    set origin_y [[$row getBBox] yMin]
    set fence_x0 [expr {$origin_x + int(ceil(([$spine_box xMin] - $origin_x) / double($site_x))) * $site_x}]
    set fence_x1 [expr {$origin_x + int(floor(([$spine_box xMax] - $origin_x) / double($site_x))) * $site_x}]
    set fence_y0 [expr {$origin_y + int(ceil(([$spine_box yMin] - $origin_y) / double($site_y))) * $site_y}]
    set fence_y1 [expr {$origin_y + int(floor(([$spine_box yMax] - $origin_y) / double($site_y))) * $site_y}]
    odb::dbBlockage_destroy $spine
    set estimator_fenced 1
    set region [odb::dbRegion_create $block estimator_spine]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
    set group [odb::dbGroup_create $region estimator]
    set area 0.0
    foreach name [dict keys $estimator_members] {
        set inst [$block findInst $name]
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "estimator fence: %d cells (%d named), %.0f um2 in x %.2f-%.2f um, y %.2f-%.2f um" \
        [dict size $estimator_members] $named $area [ord::dbu_to_microns $fence_x0] [ord::dbu_to_microns $fence_x1] \
        [ord::dbu_to_microns $fence_y0] [ord::dbu_to_microns $fence_y1]]
}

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

# SPARE CELLS
# Clusters go in after global placement and the chains, so that no spare joins a chain, and are legalized with
# the rest below.
source $::env(FLOW_DIR)/spares.tcl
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
# scan_mode is freed too while ports are buffered and nets repaired, since both skip a net held constant.
unset_case_analysis [get_ports scan_en]
foreach port $electrical_free_ports { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
buffer_ports
set_max_transition $signal_slew_max [current_design]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
foreach port $electrical_free_ports { set_case_analysis 0 [get_ports $port] }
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
if {$estimator_fenced} {
    set xs {}
    set ys {}
    set inside 0
    set present 0
    foreach name [dict keys $estimator_members] {
        # A member that the repairs removed (an unbuffering) is not counted.
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        incr present
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {$x >= $fence_x0 && $x <= $fence_x1 && $y >= $fence_y0 && $y <= $fence_y1} { incr inside }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts [format "estimator landed: %d of %d cells in the spine, x %.2f-%.2f um, y %.2f-%.2f um" $inside \
        $present [ord::dbu_to_microns [lindex $xs 0]] [ord::dbu_to_microns [lindex $xs end]] \
        [ord::dbu_to_microns [lindex $ys 0]] [ord::dbu_to_microns [lindex $ys end]]]
}
estimate_parasitics -placement
global_connect

write_db $out/merope_rx.odb

source $::env(FLOW_DIR)/report_place.tcl
source $::env(FLOW_DIR)/floorplan_facts.tcl
