set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
# One round: ECO_INPUT is the routed database, ECO_DIR holds its extraction and this round's reports and database.
set out $::env(ECO_DIR)

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]

# EXTRACTED TIMING
# The routed database is extracted in a session of its own, because extraction drops the router's patches. Each
# corner reads its own scaling of the extraction (extract.tcl).
read_spef -corner slow $out/route_max.spef
read_spef -corner typ $out/route.spef
read_spef -corner fast $out/route_min.spef
proc report_eco {tag} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $tag $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
set_case_analysis 0 [get_ports scan_en]
report_eco routed
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/routed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt

# TIMING REPAIR
# Off by default (eco_timing in settings.tcl): after eco-1's changes detailed routing stayed at 52 markers from its
# 12th iteration on, so the stage keeps only the antenna rounds until the rerouting converges.
if {$eco_timing} {
    # SNAPSHOT
    # Cells that the repairs do not touch stay locked where they are, and only nets whose pins change or move are
    # routed again.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        dict set net_pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental

    # SHIFT HOLD
    # Each endpoint that eco_shift.tcl found under the margin in shift gets delay cells of its own, enough for the
    # missing slack at the fast corner, where they are quickest. Most are crossings or reset pins, which func bounds by
    # set_max_delay with no hold check; a pin that func times is padded only with setup room for the delay.
    set shift_cells 0
    set shift_file [open $out/shift_hold.txt r]
    foreach line [split [string trim [read $shift_file]] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "eco: unreadable line in shift_hold.txt: $line" }
        lassign $line pin_name slack
        set count [expr {int(ceil(($shift_hold_margin - $slack) / $shift_delay_fast_ns))}]
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            puts "eco: shift hold at $pin_name ($slack ns) not padded: a port"
            continue
        }
        # A pin that also ends a func path is padded only where setup has room for the delay at the slow corner.
        set setup_slack [get_property $pin slack_max]
        if {[string is double -strict $setup_slack] && $setup_slack < $count * $shift_delay_slow_ns + $eco_setup_margin} {
            puts "eco: shift hold at $pin_name ($slack ns) not padded: func setup slack $setup_slack ns"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $shift_delay_cell -load_pins $pin -location [list [ord::dbu_to_microns [$box xMin]] \
                [ord::dbu_to_microns [$box yMin]]] -buffer_name shift_hold_$shift_cells -net_name shift_hold_net_$shift_cells
            incr shift_cells
        }
    }
    close $shift_file
    puts "eco: $shift_cells delay cells for hold in shift"

    # CLOCK PIN SLEW
    # The sign-off limit on clock-pin slew binds at the typical corner. A sink whose slew at the slowest corner is over
    # the ECO's limit gets a buffer of its own beside it, shared by the flagged sinks of the same net.
    set flagged [dict create]
    foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
        if {[get_property $pin slew_max] <= $eco_clock_slew_max} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { error "eco: clock pin [get_full_name $pin] is not an instance pin" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "eco: clock pin [get_full_name $pin] has no net" }
        dict lappend flagged [$net getName] $pin
    }
    set clock_buffers 0
    dict for {net_name pins} $flagged {
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clock_slew_$clock_buffers -net_name clock_slew_net_$clock_buffers
        # The command appends a number to the names it is given, so the new net is found through a sink.
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        puts "eco: clock buffer clock_slew_$clock_buffers for [llength $pins] sinks of $net_name"
        incr clock_buffers
    }
    puts "eco: $clock_buffers clock buffers for pin slew"

    # CLOCK FANOUT
    # The Liberty fanout limit of 8 holds on clock nets too (antenna diodes aside). A clock net over it keeps its
    # driver, which then drives one new buffer for each group of up to 8 sinks, taken in order of position.
    set fanout_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            lappend sinks [list [$box xMin] [$box yMin] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
        if {[llength $sinks] <= $clock_max_fanout} continue
        set sinks [lsort -integer -index 0 $sinks]
        set group_count [expr {([llength $sinks] + $clock_max_fanout - 1) / $clock_max_fanout}]
        set group_size [expr {([llength $sinks] + $group_count - 1) / $group_count}]
        for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
            set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
            set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]]
            set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]]
            set pins [lmap sink $group {lindex $sink 2}]
            insert_buffer -buffer_cell $eco_clock_fanout_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name clock_fanout_$fanout_buffers -net_name clock_fanout_net_$fanout_buffers
            [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
            incr fanout_buffers
        }
        puts "eco: [llength $sinks] sinks of [$net getName] split over $group_count buffers"
    }
    puts "eco: $fanout_buffers clock buffers for fanout"

    # FUNC REPAIR
    # Slew, capacitance and long wires first, then setup, then hold, with scan_en free so that the scan paths are
    # repaired too. New nets are timed without wire until the next extraction, so the margins stay.
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent 2
    set_case_analysis 0 [get_ports scan_en]

    # LEGALIZE
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose

    # REROUTE
    set unrouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $net_pins $name] ||
            [dict get $net_pins $name] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $before $inst_name] ||
                    [dict get $before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco: wires of $unrouted nets removed"
    global_connect
    global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
    report_eco "global route"
    write_db $out/global_route.odb
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# ANTENNAS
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
