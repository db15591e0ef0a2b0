proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_json {box} {
    return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

proc text_json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
set unconnected_supply {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# MACROS
set rows {}
foreach row [$block getRows] { lappend rows [$row getBBox] }
set macro_json {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    # Pin side gap: distance from the pin edge to the nearest row that overlaps the macro in x.
    set gap ""
    foreach row $rows {
        if {[$row xMax] <= [$box xMin] || [$row xMin] >= [$box xMax]} continue
        if {$orientation eq "R0" && [$row yMax] <= [$box yMin]} {
            set distance [expr {[$box yMin] - [$row yMax]}]
        } elseif {$orientation eq "MX" && [$row yMin] >= [$box yMax]} {
            set distance [expr {[$row yMin] - [$box yMax]}]
        } else {
            continue
        }
        if {$gap eq "" || $distance < $gap} { set gap $distance }
    }
    set gap [expr {$gap eq "" ? "null" : [microns $gap]}]
    # Pin cells: the capture register of each read-data pin, and the driver of each input measured from the span of
    # the macro's pins on its net, apart from ties.
    set pin_cell_distance 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
        set cells {}
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} { lappend cells [$load getInst] }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lappend cells [$driver getInst]
        }
        set span_xs {}
        foreach pin [$net getITerms] {
            if {[$pin getInst] ne $inst} continue
            set pin_box [$pin getBBox]
            lappend span_xs [$pin_box xMin] [$pin_box xMax]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        set span_low [tcl::mathfunc::min {*}$span_xs]
        set span_high [tcl::mathfunc::max {*}$span_xs]
        foreach cell $cells {
            if {[string match sg13g2_antenna* [[$cell getMaster] getName]]} continue
            set cell_box [$cell getBBox]
            set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
            set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
            set distance [expr {max(0, $span_low - $cell_x, $cell_x - $span_high) + abs($cell_y - $pin_y)}]
            if {$distance > $pin_cell_distance} { set pin_cell_distance $distance }
        }
    }
    lappend macro_json "{\"name\": [text_json [$inst getName]], \"master\": \"[[$inst getMaster] getName]\",\
\"orient\": \"$orientation\", \"bbox\": [box_json $box], \"status\": \"[$inst getPlacementStatus]\",\
\"pin_side_row_gap\": $gap, \"pin_cell_distance\": [microns $pin_cell_distance]}"
}

# PINS
set pin_json {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pin_json "{\"name\": [text_json [$bterm getName]], \"use\": \"[$bterm getSigType]\", \"bbox\": [box_json $box]}"
    }
}

# SCAN
source $::env(FLOW_DIR)/clock_source.tcl
# Each chain is traced from its scan_in port through repair buffers, scan flops and lockup latches to scan_out.
proc chain_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set found [concat $found [chain_sinks [[$inst findITerm X] getNet]]]
        }
    }
    return $found
}

set chain_json {}
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end "open"
    while {$net ne "NULL"} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set end "[llength $sinks] scan sinks after [text_json $last]"
            break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "latch"} {
            incr lockups
        } else {
            incr length
            set last [string map {\\ ""} [$item getName]]
            set domain [clock_source [[$item findITerm CLK] getNet]]
            if {$domain ni $domains} { lappend domains $domain }
        }
        set net [[$item findITerm Q] getNet]
    }
    set domain_list [join [lmap domain $domains {text_json $domain}] ", "]
    lappend chain_json "{\"index\": $chain, \"length\": $length, \"domains\": \[$domain_list\],\
\"last\": [text_json $last], \"end\": [text_json $end]}"
}

# SYNTHESIZED AREA
set report [open $::env(BUILD_DIR)/synth/cells.rpt]
regexp {Chip area for module [^:]*: ([0-9.]+)} [read $report] -> synth_area
close $report

# FACTS FILE
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages "{\"bbox\": [box_json [$blockage getBBox]], \"max_density\": [$blockage getMaxDensity]}"
}
set core [$block getCoreArea]
set facts [open $out/floorplan_facts.json w]
puts $facts "{"
puts $facts "  \"die\": [box_json [$block getDieArea]],"
puts $facts "  \"core\": [box_json $core],"
puts $facts "  \"std_cell_area\": [format %.1f $std_area],"
puts $facts "  \"macro_area\": [format %.1f $macro_area],"
puts $facts "  \"synth_area\": [format %.1f $synth_area],"
puts $facts "  \"routing_layers\": \[\"[lindex $signal_layers 0]\", \"[lindex $signal_layers 1]\"\],"
puts $facts "  \"lockup_latches\": $lockups,"
puts $facts "  \"unconnected_supply\": \[[join [lmap name $unconnected_supply {text_json $name}] ", "]\],"
puts $facts "  \"blockages\": \[[join $blockages ", "]\],"
puts $facts "  \"macros\": \[\n    [join $macro_json ",\n    "]\n  \],"
puts $facts "  \"pins\": \[\n    [join $pin_json ",\n    "]\n  \],"
puts $facts "  \"chains\": \[\n    [join $chain_json ",\n    "]\n  \]"
puts $facts "}"
close $facts
