set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
# One round: ECO_INPUT is the routed database, ECO_DIR holds its extraction and this round's reports and database.
# With ECO_RETRY set, the process only runs again a detailed route that stopped with DRT-1231 (see
# eco_detailed_route): ECO_RETRY names the file that the stopped process wrote, which gives the database written
# before that route, the antenna rounds done and the nets whose wires go.
set out $::env(ECO_DIR)
set eco_retry [info exists ::env(ECO_RETRY)]
# The stage runs in its round's folder: a global route during an antenna round wrote a congestion report under an
# unreadable name in the working folder, which was the checkout's root (runs t1, x1) even with the repair itself run
# from the round's folder. Every path that the stage reads or writes is absolute (the Makefile's ECO_DIR, ECO_INPUT,
# ECO_RETRY and FLOW_DIR).
foreach variable {ECO_DIR ECO_INPUT FLOW_DIR FUNC_SDC} {
    if {[info exists ::env($variable)] && [file pathtype $::env($variable)] ne "absolute"} {
        error "eco: $variable is not an absolute path: $::env($variable)"
    }
}
cd $out

if {$eco_retry} {
    source $::env(ECO_RETRY)
    read_db $eco_retry_db
} else {
    read_db $::env(ECO_INPUT)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use [get_lib_cells $eco_dont_use]

set block [ord::get_db_block]
set eco_start [clock seconds]
# Elapsed time of each step, read by scripts/stage_table.py.
proc eco_time {step} {
    puts [format "eco: time %-22s %6d s" $step [expr {[clock seconds] - $::eco_start}]]
}

# EXTRACTED TIMING
# The routed database is extracted in a session of its own, because extraction drops the router's patches. Each
# corner reads its own scaling of the extraction (extract.tcl).
if {!$eco_retry} {
    read_spef -corner slow $out/route_max.spef
    read_spef -corner typ $out/route.spef
    read_spef -corner fast $out/route_min.spef
}
proc report_eco {tag} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $tag $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
set_case_analysis 0 [get_ports scan_en]
if {!$eco_retry} {
    report_eco routed
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} > $out/routed_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt
}
source $::env(FLOW_DIR)/antenna_diodes.tcl
eco_time "read"

# DETAILED ROUTE
# Each detailed route of the stage starts from a database written just before it (DATABASE) and leaves no router
# marker. A detailed route on a routed database can stop with DRT-1231 (a pin without an access point) when the
# router rips up a net whose wires it had kept: in run s5e the final's route stopped so in its second iteration, on
# delaybuf_45_core_clk/X of a clock net that the stage had not touched. Run again in the same session with that
# net's wires removed (s5f), the route came back to the 5,354 markers that it had reached before the stop and kept
# them through all 64 iterations, as did the antenna round after it, and sign-off found a kept clock net open
# (clknet_3_5__leaf_u_deinterleaver.u_write_clock_gate.gated_clk, run s5so4). So the stopped process writes
# route_retry.tcl (the database, the antenna rounds done, the nets named by DRT-1231) and ends without the stage's
# database; the Makefile then starts a new process with ECO_RETRY, which reads that database, removes the named nets'
# wires and runs the route again.
proc eco_detailed_route {out database rounds} {
    set block [ord::get_db_block]
    set command [list detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1]
    if {[catch {tee -variable route_log $command} message]} {
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {![llength $pins]} { error $message }
        set nets {}
        foreach {line pin} $pins {
            # The message escapes the brackets of a flattened register's name.
            set pin [string map {\\ {}} $pin]
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: DRT-1231 names $pin, which is not in the design" }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] ni $nets} { lappend nets [$net getName] }
        }
        if {[info exists ::eco_retry_nets]} { set nets [lsort -unique [concat $::eco_retry_nets $nets]] }
        set file [open $out/route_retry.tcl w]
        puts $file "# Written by flow/eco.tcl when a detailed route stopped with DRT-1231; read by a new process."
        puts $file [list set eco_retry_db $database]
        puts $file [list set eco_retry_rounds $rounds]
        puts $file [list set eco_retry_nets $nets]
        close $file
        puts "eco: route stopped with DRT-1231 on [llength $nets] nets ([join $nets {, }]); route_retry.tcl written for a new process"
        exit 0
    }
    # A route that ends with markers is no layout: in s5f the stage went on to GDS with 5,354 of them.
    set markers 0
    set file [open $out/route_drc.rpt]
    while {[gets $file line] >= 0} { if {[string match "violation type:*" $line]} { incr markers } }
    close $file
    if {$markers} { error "eco: the detailed route left $markers markers ($out/route_drc.rpt)" }
}

# repair_antennas gives wires from the global route's guides to nets that have none, and keeps them. A net whose
# wire the ECO removed (a net that the timing repair changed or moved) then reached the detailed route with those
# guide wires. The route keeps clock wires (eco_reroute_all skips CLOCK nets), so it kept them too: in the final's
# ECO of run t1 the clock repair's delaynet_45_core_clk and the moved flop's leaf clock net got wires this way (debug
# run x1: no wire after the global route, a wire after repair_antennas), the route stopped with DRT-1231 on
# delaybuf_45_core_clk/X, and sign-off found clknet_3_5__leaf_u_deinterleaver.u_write_clock_gate.gated_clk open.
# So the nets without a wire before the repair lose the wires that it gave them, and the detailed route routes
# them from their guides.
proc eco_repair_antennas {out} {
    set block [ord::get_db_block]
    set unwired {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unwired $net }
    }
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
    set cleared 0
    set cleared_clock 0
    foreach net $unwired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            if {[$net getSigType] eq "CLOCK"} { incr cleared_clock }
        }
    }
    puts "eco: antenna repair: wires removed again from $cleared nets that had none before it ($cleared_clock clock nets)"
}

# TIMING REPAIR
if {$eco_timing && !$eco_retry} {
    # SNAPSHOT
    # Cells that the repairs do not touch stay locked where they are, and only nets whose pins change or move are
    # routed again.
    set before [dict create]
    set before_orient [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        dict set before_orient [$inst getName] [$inst getOrient]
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
    source $::env(FLOW_DIR)/shift_read.tcl
    set shift_prefix eco_shift_hold
    set shift_setup_margin $eco_setup_margin
    source $::env(FLOW_DIR)/shift_pad.tcl

    # CLOCK PINS
    # The clock repair puts a buffer beside each flagged sink, on an extracted net whose SPEF has no node for the
    # buffer's input. STA then gives that pin no wire delay and an ideal slew, and the hold repair sees the capture
    # clock early: in w1 the scan inputs behind g_capture[2]'s clock gate read +0.14 ns at the repair and -0.012 ns
    # routed. Each sink's own wire delay and slew, by corner, go to its buffer's input until the next extraction.
    set clock_wires {}
    foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK */GATE */GATE_N}] {
        if {[get_property $pin slew_max] <= $clock_slew_max} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        with_output_to_variable edges [list report_edges -from $driver -to $pin -digits 4]
        set delays {}
        foreach line [split $edges \n] {
            if {[regexp {^\s*\^ -> \^ (\S+)} $line -> values]} { set delays [split $values :] }
        }
        set slews {}
        foreach corner $::view_corners {
            with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
            if {![regexp {\^ (\S+):(\S+)} $text -> slew_min slew_max]} { error "eco: no slew read for [get_full_name $pin]" }
            lappend slews $slew_min $slew_max
        }
        if {[llength $delays] != 2 * [llength $::view_corners]} {
            error "eco: wire delays of [get_full_name $pin] not read ($delays)"
        }
        lappend clock_wires [list [get_full_name $pin] $delays $slews]
    }
    set clock_prefix eco_clock
    source $::env(FLOW_DIR)/clock_repair.tcl
    foreach entry $clock_wires {
        lassign $entry name delays slews
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        set input [get_pins -of_objects $buffer -filter "direction==input"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        set index 0
        foreach corner $::view_corners {
            set_assigned_delay -net -rise -fall -scene $corner -min -from $driver -to $input [lindex $delays [expr {2 * $index}]]
            set_assigned_delay -net -rise -fall -scene $corner -max -from $driver -to $input [lindex $delays [expr {2 * $index + 1}]]
            set_assigned_transition -rise -fall -scene $corner -min [lindex $slews [expr {2 * $index}]] $input
            set_assigned_transition -rise -fall -scene $corner -max [lindex $slews [expr {2 * $index + 1}]] $input
            incr index
        }
    }
    puts "eco: clock repair: [llength $clock_wires] sinks' wire delay and slew carried to their new buffers"

    # FUNC REPAIR
    # Slew, capacitance and long wires first, then setup, then hold, with scan_en free so that the scan paths are
    # repaired too. New nets are timed without wire until the next extraction, so the margins stay.
    unset_case_analysis [get_ports scan_en]
    foreach port $electrical_free_ports { unset_case_analysis [get_ports $port] }
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin

    # The flow's own limit on data nets applies from here, to the driver sizing below only, with the slew margin
    # for the reroute: repair_design's buffers would be timed without wire on these routes. Without it the ECO
    # judged slew by the Liberty limit alone, and release-5 handed on a mux2_1 driving 241.6 fF into deint_bank2
    # at 1.52 ns, the worst setup path at slow.
    set_max_transition [expr {$signal_slew_max * (1 - $slew_margin / 100.0)}] [current_design]

    # On the extracted routes repair_design changes nothing (EST-0027: it judges the nets by wire load and finds
    # them met; five SRAM A_BM pins stayed at 0.64-0.72 ns against 0.595 in eco-8). So the driver of each pin still
    # over its slew or capacitance limit is sized up to the next drive strength of its kind, in up to three rounds.
    set sized 0
    for {set round 0} {$round < 3} {incr round} {
        with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
        set drivers [dict create]
        foreach line [split $electrical \n] {
            if {![string match *VIOLATED* $line]} continue
            # A macro's bus pin is found by its name as printed, a flattened register's by its escaped name.
            set name [lindex $line 0]
            set pin ""
            foreach candidate [concat [get_pins -quiet $name] [get_pins -quiet [string map {[ \\[ ] \\]} $name]]] {
                if {[get_full_name $candidate] eq $name} { set pin $candidate; break }
            }
            if {$pin eq ""} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] 1 }
        }
        set round_sized 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} continue
            set next ""
            foreach cell [get_lib_cells -quiet ${kind}_*] {
                set cell_name [get_name $cell]
                if {[regexp "^${kind}_(\[0-9\]+)\$" $cell_name -> other] && $other > $drive
                    && $cell_name ni $eco_dont_use && ($next eq "" || $other < [lindex $next 1])} {
                    set next [list $cell_name $other]
                }
            }
            if {$next eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex $next 0]]
            incr round_sized
        }
        puts "eco: electrical round $round: [dict size $drivers] drivers of violating pins, $round_sized sized up"
        incr sized $round_sized
        if {!$round_sized} break
    }
    foreach port $electrical_free_ports { set_case_analysis 0 [get_ports $port] }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $hold_slack_margin -max_buffer_percent 2
    set_case_analysis 0 [get_ports scan_en]

    # LEGALIZE
    # Decaps are removed by name from a window around each new or resized cell, so that the cell can be legalized
    # beside its place: its own row and the rows above and below, over its width plus decap_eco_margin on each
    # side. The decaps are LOCKED, so legalization moves none of them and puts no cell over one. Removing only the
    # decaps under the cell was not enough: a flop sized up beside its locked neighbours found no gap of its width
    # nearby, and legalization moved u_deinterleaver.g_queue[0].value[18] 174 um from the clock buffer that the
    # clock repair had put beside it (192 ps of clock-pin slew at typical, run rec-2).
    set changed_boxes [dict create]
    set changed_count 0
    set margin [expr {round($decap_eco_margin * [$block getDbUnitsPerMicron])}]
    set row_y0 [[[lindex [$block getRows] 0] getBBox] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
            set box [$inst getBBox]
            set reach [expr {[$box xMax] - [$box xMin] + $margin}]
            set first [expr {([$box yMin] - $row_y0) / $row_height - 1}]
            set last [expr {([$box yMax] - 1 - $row_y0) / $row_height + 1}]
            for {set row $first} {$row <= $last} {incr row} {
                dict lappend changed_boxes $row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
            }
            incr changed_count
        }
    }
    set decaps_before 0
    set freed {}
    foreach inst [$block getInsts] {
        if {![string match decap_* [$inst getName]]} continue
        incr decaps_before
        set box [$inst getBBox]
        set row [expr {([$box yMin] - $row_y0) / $row_height}]
        if {![dict exists $changed_boxes $row]} continue
        foreach changed [dict get $changed_boxes $row] {
            if {[$box xMax] > [lindex $changed 0] && [$box xMin] < [lindex $changed 1]} {
                lappend freed [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    set unlegalized [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set unlegalized $inst [$inst getLocation] }
    }
    detailed_placement
    set moves {}
    dict for {inst place} $unlegalized {
        lassign $place x y
        lassign [$inst getLocation] new_x new_y
        lappend moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] [$inst getName] [[$inst getMaster] getName]]
    }
    set moves [lsort -integer -decreasing -index 0 $moves]
    puts "eco: legalization of [dict size $unlegalized] cells, farthest moves:"
    foreach move [lrange $moves 0 4] {
        puts [format "eco:   %.1f um %s (%s)" [ord::dbu_to_microns [lindex $move 0]] [lindex $move 1] [lindex $move 2]]
    }

    # A cell sized up where its neighbours leave no room for the larger master is legalized far away, which
    # costs more than the sizing gains: u_deinterleaver.g_queue[0].value[18], a flop sized up for the slew limit,
    # went 174 um from the clock buffer that the clock repair had put beside it (192 ps of clock-pin slew at
    # typical, run rec-2). Such a cell takes its old master, place and orientation back, and the rest is
    # legalized again. Without the orientation, a cell that legalization had moved to a flipped row came back
    # upside down in its own row, its supply pins on the wrong rails (rec-3: 146 VDD pins cut off, a VDD to
    # VSS short).
    set reverted 0
    set move_max [ord::microns_to_dbu $eco_resize_move_max]
    foreach move $moves {
        lassign $move distance name
        if {$distance <= $move_max} break
        if {![dict exists $before $name]} continue
        set inst [$block findInst $name]
        lassign [dict get $before $name] master place
        puts [format "eco:   set back %s (%s to %s), moved %.1f um" $name [[$inst getMaster] getName] $master \
            [ord::dbu_to_microns $distance]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient [dict get $before_orient $name]
        $inst setLocation {*}$place
        $inst setPlacementStatus LOCKED
        incr reverted
    }
    if {$reverted} {
        detailed_placement
    }
    puts "eco: $reverted sized cells moved over $eco_resize_move_max um by legalization, set back to their old master and place"
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Decap goes back only into freed sites that legalization left empty.
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set put_back 0
    foreach span $freed {
        lassign $span y x0 x1 orient
        set taken {}
        if {[dict exists $occupied $y]} {
            foreach other [dict get $occupied $y] {
                if {[lindex $other 1] > $x0 && [lindex $other 0] < $x1} { lappend taken $other }
            }
        }
        set cursor $x0
        foreach other [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
            set gap_end [expr {min([lindex $other 0], $x1)}]
            foreach {name capacitance} $decap_cells {
                set master [[ord::get_db] findMaster $name]
                while {$cursor + [$master getWidth] <= $gap_end} {
                    while {[$block findInst decap_eco_[incr ::decap_eco_count]] ne "NULL"} {}
                    set decap [odb::dbInst_create $block $master decap_eco_$::decap_eco_count]
                    $decap setOrient $orient
                    $decap setLocation $cursor $y
                    $decap setPlacementStatus LOCKED
                    incr cursor [$master getWidth]
                    incr put_back
                }
            }
            set cursor [expr {max($cursor, [lindex $other 1])}]
            if {$cursor >= $x1} break
        }
    }
    set decaps_after 0
    foreach inst [$block getInsts] {
        if {[string match decap_* [$inst getName]]} { incr decaps_after }
    }
    puts "eco: decaps: $decaps_before before the repair, [llength $freed] removed for $changed_count new or resized cells, $put_back put back in freed sites left empty, $decaps_after after"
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
    eco_time "repair and global route"

    # ANTENNAS OF THE ROUTED INPUT
    # The route stage leaves its antenna nets to this stage (about 400 in each revision). Their diodes go in here,
    # from the input's own wires, after the timing repair and before the one detailed route below, which carries
    # them. Before this step, each antenna round after the ECO's route cost another whole detailed route (release-4's
    # base: 399, 20, 3, 1 and 1 nets in five rounds, 2 h 05 min of the stage's 2 h 42 min). The diodes go in after
    # the repair, not before it: repair_design counts a diode as a fanout, and with the input's diodes in place it
    # split 41 and 43 nets with buffers timed without wire (run s5d; 14 and 20 nets with 1 and 2 buffers in
    # release-4), which sign-off then read at 2.9 ns of slew against 2.5 and -0.094 ns of setup in the final.
    # Nets that the repair changed have lost their wires and are checked in the rounds after the route. Off by
    # default (settings.tcl): in this order the final's route stopped with DRT-1231 (s5e, s5f).
    if {$eco_antenna_first} {
        set input_violations [check_antennas -report_file $out/antenna_input.rpt]
        puts "eco: antenna nets on the routed input: $input_violations"
        if {$input_violations > 0} {
            set violations [antenna_violations $out/antenna_input.rpt]
            eco_repair_antennas $out
            global_route -start_incremental
            foreach net [antenna_diodes_to_gates $violations] {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            global_connect
            global_route -end_incremental -congestion_report_file $out/congestion_input_antennas.rpt
        }
        eco_time "input antennas"
    }

    # Every data wire is removed and the router starts again from the updated guides. Patching the old wires left
    # 52 router markers in eco-1, and in s5a and s5b it routed clean but lost setup: +0.425 ns at slow in the
    # finish stage's extraction of the base where release-4 read +0.607, and -0.008 ns of the final where it read
    # +0.478. Clock wires that the ECO did not touch stay, because rerouting them moved the deinterleaver's capture
    # clocks and left 44 scan-input hold misses at slow (eco-8).
    if {$eco_reroute_all} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    set reroute 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr reroute }
    }
    puts "eco: detailed route of $reroute nets without wires (eco_reroute_all $eco_reroute_all)"
    write_db $out/global_route.odb
    eco_detailed_route $out $out/global_route.odb 0
    eco_time "detailed route"
}

# ROUTE AGAIN IN A NEW PROCESS
set rounds 0
if {$eco_retry} {
    set rounds $eco_retry_rounds
    foreach name $eco_retry_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: route_retry.tcl names net $name, which is not in the design" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: route run again in a new process from $eco_retry_db, wires of [llength $eco_retry_nets] nets removed ([join $eco_retry_nets {, }])"
    eco_detailed_route $out $eco_retry_db $rounds
    if {$rounds} {
        incr rounds
        eco_time "antenna round $rounds"
    } else {
        eco_time "detailed route"
    }
}

# ANTENNAS
while {[check_antennas -report_file $out/antenna_round.rpt] > 0 && $rounds < $eco_antenna_rounds} {
    set violations [antenna_violations $out/antenna_round.rpt]
    eco_repair_antennas $out
    global_route -start_incremental
    foreach net [antenna_diodes_to_gates $violations] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $out/congestion_antenna_$rounds.rpt
    write_db $out/antenna_round_$rounds.odb
    eco_detailed_route $out $out/antenna_round_$rounds.odb $rounds
    incr rounds
    eco_time "antenna round $rounds"
}
check_antennas -report_file $out/antenna.rpt
puts "eco: $rounds antenna rounds"
eco_time "antennas checked"

write_db $out/merope_rx.odb
