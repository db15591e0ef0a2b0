# Antenna diodes beside their gates.
# repair_antennas puts a diode at the gate it protects, and its own legalization then searches the sites above and
# below that x only: in release-2 the diodes for the hold cell hold49554 at the spine's west edge landed 68 to 87 um
# north of it, at the first free sites of that column, although the spine beside the cell was empty. A diode that far
# from its gate joins the net on an upper metal and does not protect the Metal2 wire at the gate, so the net
# u_equalizer.u_scheduler.lt_error[52] stayed at a ratio of 227.51 through five rounds. After each round's repair,
# every repair diode on a net that was over the ratio before it and that stands more than antenna_diode_distance_max
# from the nearest violating gate of its net is put on that gate and legalized with every other cell locked, so that
# it takes the nearest free site in any direction; its net is routed again. Only violating nets are touched: moving
# the far diodes of every net (97 in release-2's base) toward their nearest gate left three other nets over the
# ratio (scratch run ant-t).

# Violating gates by net, read from a check_antennas report: a dictionary from net name to instance names.
proc antenna_violations {report} {
    set violations [dict create]
    set net ""
    set inst ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set inst ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+ \(} $line -> inst]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $inst eq ""} { close $file; error "antenna report $report: a violation outside a net and pin" }
            dict lappend violations $net $inst
        }
    }
    close $file
    dict for {net insts} $violations { dict set violations $net [lsort -unique $insts] }
    return $violations
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [cell_center $a] ax ay
    lassign [cell_center $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Returns the nets whose diodes moved.
proc antenna_diodes_to_gates {violations} {
    global antenna_diode antenna_diode_distance_max
    set block [ord::get_db_block]
    set moved {}
    set nets {}
    set farthest 0.0
    dict for {net_name inst_names} $violations {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "antenna diodes: net $net_name of the report is not in the design" }
        set gates {}
        foreach name $inst_names {
            set gate [$block findInst $name]
            if {$gate eq "NULL"} { error "antenna diodes: instance $name of the report is not in the design" }
            lappend gates $gate
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            # The route stage's diodes at the SRAM pins (macro_pin_diode_*) stand where they are meant to.
            if {[[$inst getMaster] getName] ne $antenna_diode || ![string match ANTENNA_* [$inst getName]]} continue
            set nearest ""
            foreach gate $gates {
                set distance [distance_um $inst $gate]
                if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $gate $distance] }
            }
            if {[lindex $nearest 1] <= $antenna_diode_distance_max} continue
            set farthest [expr {max($farthest, [lindex $nearest 1])}]
            $inst setLocation {*}[[lindex $nearest 0] getLocation]
            $inst setPlacementStatus PLACED
            lappend moved [list $inst [lindex $nearest 0]]
            lappend nets $net
        }
    }
    if {![llength $moved]} {
        puts "eco: antenna diodes: none farther than $antenna_diode_distance_max um from a violating gate"
        return {}
    }
    set movers [lmap entry $moved {lindex $entry 0}]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $movers} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set after 0.0
    foreach entry $moved { set after [expr {max($after, [distance_um {*}$entry])}] }
    puts [format "eco: antenna diodes: %d on %d violating nets moved beside their gates, farthest %.1f um before and %.1f um after" \
        [llength $moved] [llength [lsort -unique $nets]] $farthest $after]
    return [lsort -unique $nets]
}
