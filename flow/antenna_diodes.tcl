# Antenna diodes beside their gates.
# repair_antennas puts a diode at the gate it protects, and its own legalization then searches the sites above and
# below that x only: in release-2 the diodes for the hold cell hold49554 at the spine's west edge landed 68 to 87 um
# north of it, at the first free sites of that column, although the spine beside the cell was empty. A diode that far
# from its gate joins the net on an upper metal and does not protect the Metal2 wire at the gate, so the net
# u_equalizer.u_scheduler.lt_error[52] stayed at a ratio of 227.51 through five rounds. After each round's repair,
# every violating gate of a net that was over the ratio before it is given a repair diode within
# antenna_diode_distance_max (see antenna_diodes_to_gates), legalized with every other cell locked, so that it takes
# the nearest free site in any direction; its net is routed again. Only violating nets are touched: moving the far
# diodes of every net (97 in release-2's base) toward their nearest gate left three other nets over the ratio
# (scratch run ant-t).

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

# Returns the nets whose diodes moved or were added.
# Each violating gate gets a repair diode within antenna_diode_distance_max: a diode of its net that stands farther
# than that from every gate of the net is moved onto it, and where the net has no such diode a new one is added
# beside the gate. A diode within reach of any gate of its net stays where it is. In release-3's base the first form
# of this step (each far diode moved onto the nearest violating gate, measured to violating gates only) took the
# diodes that protected one buffer of net29662 across to another: the violation moved between the net's three
# buffers round after round (rounds 4 and 5) and one gate was left at 205.34 on Metal3.
proc antenna_diodes_to_gates {violations} {
    global antenna_diode antenna_diode_distance_max
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set moved {}
    set added {}
    set nets {}
    set farthest 0.0
    dict for {net_name inst_names} $violations {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "antenna diodes: net $net_name of the report is not in the design" }
        set violating {}
        foreach name $inst_names {
            set gate [$block findInst $name]
            if {$gate eq "NULL"} { error "antenna diodes: instance $name of the report is not in the design" }
            lappend violating $gate
        }
        set gates {}
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $antenna_diode} {
                # The route stage's diodes at the SRAM pins (macro_pin_diode_*) stand where they are meant to.
                if {[string match ANTENNA_* [$inst getName]]} { lappend diodes $inst }
            } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
                lappend gates $inst
            }
        }
        # Diodes out of reach of every gate of the net are free to move.
        set spare {}
        foreach diode $diodes {
            set near 0
            foreach gate $gates {
                if {[distance_um $diode $gate] <= $antenna_diode_distance_max} { set near 1; break }
            }
            if {!$near} { lappend spare $diode }
        }
        foreach gate $violating {
            set covered 0
            foreach diode $diodes {
                if {[distance_um $diode $gate] <= $antenna_diode_distance_max && $diode ni $spare} { set covered 1; break }
            }
            if {$covered} continue
            if {[llength $spare]} {
                set diode [lindex $spare 0]
                set spare [lrange $spare 1 end]
                set farthest [expr {max($farthest, [distance_um $diode $gate])}]
                lappend moved [list $diode $gate]
            } else {
                while {[$block findInst ANTENNA_eco_[incr ::antenna_eco_count]] ne "NULL"} {}
                set diode [odb::dbInst_create $block $master ANTENNA_eco_$::antenna_eco_count]
                [$diode findITerm A] connect $net
                lappend added [list $diode $gate]
            }
            # repair_antennas leaves its diodes FIRM when the cells around them are locked (ECO stage).
            $diode setPlacementStatus PLACED
            $diode setLocation {*}[$gate getLocation]
            lappend nets $net
        }
    }
    set movers [lmap entry [concat $moved $added] {lindex $entry 0}]
    if {![llength $movers]} {
        puts "eco: antenna diodes: every violating gate has a diode within $antenna_diode_distance_max um"
        return {}
    }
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
    foreach entry [concat $moved $added] { set after [expr {max($after, [distance_um {*}$entry])}] }
    puts [format "eco: antenna diodes: %d moved (farthest %.1f um before) and %d added beside the violating gates of %d nets, farthest %.1f um after" \
        [llength $moved] $farthest [llength $added] [llength [lsort -unique $nets]] $after]
    return [lsort -unique $nets]
}
