set ::view_corners {slow typ fast}
source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/cts

read_db $::env(BUILD_DIR)/place/merope_rx.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cts_start [clock seconds]
# Elapsed time of each step of the stage, read by scripts/stage_table.py.
proc cts_time {step} {
    puts [format "cts: time %-22s %6d s" $step [expr {[clock seconds] - $::cts_start}]]
}

# TIE CELLS
# Synthesis leaves one tie cell for every constant, so a single tielo reaches thousands of pins across the die.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells [lindex [split $tie /] 0]] 0] library]]
    repair_tie_fanout -max_fanout $tie_max_fanout $library/$tie
}
cts_time "tie cells"

# RESET TREE
# Placement repair hung the core reset on strings of sg13g2_buf_1. They are taken out and the sinks are split into
# eighths by position down to clusters of eight, with a buffer at the sink nearest each cluster's centre.
proc collect_reset_sinks {net} {
    global old_buffers
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            set sinks [concat $sinks [collect_reset_sinks [[$inst findITerm X] getNet]]]
        } else {
            set box [$inst getBBox]
            lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    return $sinks
}

proc split_sinks {sinks parts} {
    if {$parts <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set first_parts [expr {$parts / 2}]
    set first_count [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts] \
        [split_sinks [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}

proc build_reset_tree {net sinks} {
    global block reset_buffer_master reset_tree_count reset_fanout
    set count [llength $sinks]
    if {$count <= $reset_fanout} {
        foreach sink $sinks { [lindex $sink 2] connect $net }
        return
    }
    # Each branch takes a full subtree of the level below, so no buffer is left with a single sink.
    set capacity $reset_fanout
    while {$capacity * $reset_fanout < $count} { set capacity [expr {$capacity * $reset_fanout}] }
    set parts [expr {($count + $capacity - 1) / $capacity}]
    foreach group [split_sinks $sinks $parts] {
        set size [llength $group]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / $size}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $size}]
        set nearest [lindex [lsort -real -index 0 [lmap sink $group {
            list [expr {abs([lindex $sink 0] - $mean_x) + abs([lindex $sink 1] - $mean_y)}] [lindex $sink 0] [lindex $sink 1]
        }]] 0]
        set name reset_tree_$reset_tree_count
        incr reset_tree_count
        set buffer [odb::dbInst_create $block $reset_buffer_master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
        $buffer setPlacementStatus PLACED
        build_reset_tree $buffer_net $group
    }
}

set released [$block findNet u_reset_core.released]
set reset_mux ""
foreach iterm [$released getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        set reset_mux [$iterm getInst]
    }
}
set reset_root [[$reset_mux findITerm X] getNet]
set old_buffers {}
set reset_sinks [collect_reset_sinks $reset_root]
foreach inst $old_buffers {
    set buffer_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer_net
}
foreach sink $reset_sinks { [lindex $sink 2] disconnect }
$reset_mux swapMaster [$db findMaster sg13g2_mux2_2]
set reset_buffer_master [$db findMaster sg13g2_buf_8]
set reset_fanout 8
set reset_tree_count 0
build_reset_tree $reset_root $reset_sinks
puts "reset tree: [llength $old_buffers] buffers removed, $reset_tree_count placed for [llength $reset_sinks] sinks"

estimate_parasitics -placement
repair_design
detailed_placement
cts_time "reset tree"

# SRAM CLOCK PINS
# The macro clock pins are taken off the tree before it is built and come back on a branch of their own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets
cts_time "clock tree"

# SRAM BRANCH
# The branch is drawn by hand from the clock port: a buffer per macro column, a buffer at each macro's clock pins.
# The decoder macros sit behind the decoder clock gate, so they get a clone of that gate with the same enables.
proc clock_buffer {name master input_net x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set port_net [[$block findBTerm core_clk] getNet]
lassign [box_center [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] port_x port_y
set sram_net [clock_buffer sram_clock_root sg13g2_buf_16 $port_net $port_x [expr {$port_y + 20 * $dbu}]]
set sram_root [$block findInst sram_clock_root]

set gate [$block findInst u_decoder.u_clock_gate.cell]
set gated_name [[[$gate findITerm GCLK] getNet] getName]
set sram_gate [odb::dbInst_create $block [$gate getMaster] u_decoder.u_sram_clock_gate.cell]
set sram_gated_net [odb::dbNet_create $block u_decoder.sram_clk]
$sram_gated_net setSigType CLOCK
foreach pin {GATE SCE} { [$sram_gate findITerm $pin] connect [[$gate findITerm $pin] getNet] }
[$sram_gate findITerm CLK] connect $sram_net
[$sram_gate findITerm GCLK] connect $sram_gated_net

set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set gated_macros {}
set sram_macros {}
foreach entry $macro_plan {
    lassign $entry pattern column tier side
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    set pins {}
    foreach sram_pin $sram_pins {
        if {[[lindex $sram_pin 0] getInst] eq $inst} { lappend pins $sram_pin }
    }
    lassign [box_center [[lindex $pins 0 0] getBBox]] pin_x pin_y
    set buffer_y [expr {$side eq "north" ? [[$inst getBBox] yMin] - 5 * $dbu : [[$inst getBBox] yMax] + 5 * $dbu}]
    set short_name [lindex [split [string trim $pattern *] *] 0]
    lappend sram_macros [list $inst $short_name]
    if {[lindex $pins 0 1] eq $gated_name} {
        lappend gated_macros [list $short_name $pins $pin_x $buffer_y]
        continue
    }
    if {![info exists column_net($column)]} {
        set column_net($column) [clock_buffer sram_clock_$column sg13g2_buf_16 $sram_net $pin_x $spine_y]
    }
    set macro_net [clock_buffer sram_clock_$short_name sg13g2_buf_8 $column_net($column) $pin_x $buffer_y]
    foreach sram_pin $pins { [lindex $sram_pin 0] connect $macro_net }
}

set gate_x [expr {[tcl::mathop::+ {*}[lmap macro $gated_macros {lindex $macro 2}]] / [llength $gated_macros]}]
$sram_gate setLocation [expr {round($gate_x)}] [expr {round($spine_y)}]
$sram_gate setPlacementStatus PLACED
set gated_root_net [clock_buffer sram_clock_gated sg13g2_buf_16 $sram_gated_net $gate_x $spine_y]
foreach macro $gated_macros {
    lassign $macro short_name pins pin_x buffer_y
    set macro_net [clock_buffer sram_clock_$short_name sg13g2_buf_8 $gated_root_net $pin_x $buffer_y]
    foreach sram_pin $pins { [lindex $sram_pin 0] connect $macro_net }
}
foreach sram_pin $sram_pins {
    if {[[lindex $sram_pin 0] getNet] eq "NULL"} { error "[[[lindex $sram_pin 0] getInst] getName] clock pin left open" }
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets

detailed_placement
write_db $out/tree.odb
cts_time "sram branch"

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# SRAM LEAD
# Each macro is held against the registers at its pins: those that drive its inputs (the lead covers the macro's
# input hold) and those that capture its read data. This is the reference of the own clock report, which judges
# the lead against its band; release-1's tree stage held the read-data captures alone, at 0.763 ns for
# writeback_hi, while the same database read 0.589 ns against all of them. Delay cells go in ahead of the
# macro's clock buffer until it leads them by no more than the target at slow.
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set inst [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $inst ref_name]]} { return "" }
    return [get_pins -quiet [get_full_name $inst]/CLK]
}

proc slow_arrival {pin} {
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
}

set capture_pins {}
foreach entry $sram_macros {
    lassign $entry inst short_name
    set names {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *_CLK $pin_name]} continue
        if {[get_property $pin direction] eq "input"} {
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                set clock_pin [register_clock_pin $start]
                if {$clock_pin ne ""} { lappend names [get_full_name $clock_pin] }
            }
        } elseif {[string match *DOUT* $pin_name]} {
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set clock_pin [register_clock_pin $end]
                if {$clock_pin ne ""} { lappend names [get_full_name $clock_pin] }
            }
        }
    }
    set names [lsort -unique $names]
    if {![llength $names]} { error "sram lead: $short_name has no registers at its pins" }
    dict set capture_pins $short_name [lmap name $names {get_pins $name}]
    puts [format "sram lead: %-18s held against %d registers" $short_name [llength $names]]
}

proc macro_leads {} {
    global sram_macros capture_pins
    sta::worst_slack_cmd max
    set leads {}
    foreach entry $sram_macros {
        lassign $entry inst short_name
        set captures [lmap pin [dict get $capture_pins $short_name] {slow_arrival $pin}]
        set reference [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        set clock_pin [get_pins "[$inst getName]/A_CLK"]
        dict set leads $short_name [expr {($reference - [slow_arrival $clock_pin]) * 1e9}]
    }
    return $leads
}

set delay_count 0
for {set round 0} {$round < 12} {incr round} {
    set leads [macro_leads]
    set late 0
    dict for {short_name lead} $leads {
        if {$lead <= $sram_lead_target + 0.05} continue
        incr late
        # A delay cell takes the bulk of the excess and a buffer the rest.
        set master [expr {$lead > $sram_lead_target + 0.45 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        set macro_buffer [$block findInst sram_clock_$short_name]
        set buffer_input [$macro_buffer findITerm A]
        set delay [odb::dbInst_create $block [$db findMaster $master] sram_clock_delay_$delay_count]
        set delay_net [odb::dbNet_create $block sram_clock_delay_net_$delay_count]
        $delay_net setSigType CLOCK
        set previous_net [$buffer_input getNet]
        $buffer_input disconnect
        [$delay findITerm A] connect $previous_net
        [$delay findITerm X] connect $delay_net
        $buffer_input connect $delay_net
        $delay setLocation [[$macro_buffer getBBox] xMin] [[$macro_buffer getBBox] yMin]
        $delay setPlacementStatus PLACED
        incr delay_count
    }
    if {!$late} break
    detailed_placement
    estimate_parasitics -placement
}
global_connect
dict for {short_name lead} [macro_leads] {
    puts [format "sram lead: %-18s %.3f ns at slow" $short_name $lead]
}
puts "sram lead: $delay_count delay cells"
cts_time "sram lead"

# HOST CLOCK LATENCY
# In shift both ports carry one tester clock, so host_clk gets delay at its root until its registers arrive with
# the core registers at slow. Without it the pointer synchronizers miss hold by the 2 ns between the two trees.
proc mean_latency {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means slow] * 1e9}]
}

set host_port_net [[$block findBTerm host_clk] getNet]
set host_delay_count 0
set host_gap [expr {[mean_latency core_clk] - [mean_latency host_clk]}]
while {$host_gap > 0.1 && $host_delay_count < 16} {
    set master [expr {$host_gap > 1.0 ? "sg13g2_dlygate4sd3_1" : ($host_gap > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set loads [$host_port_net getITerms]
    set delay [odb::dbInst_create $block [$db findMaster $master] host_clock_delay_$host_delay_count]
    set delay_net [odb::dbNet_create $block host_clock_delay_net_$host_delay_count]
    $delay_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $delay_net
    }
    [$delay findITerm A] connect $host_port_net
    [$delay findITerm X] connect $delay_net
    set first_load [[lindex $loads 0] getInst]
    $delay setLocation [[$first_load getBBox] xMin] [[$first_load getBBox] yMin]
    $delay setPlacementStatus PLACED
    incr host_delay_count
    detailed_placement
    estimate_parasitics -placement
    set host_gap [expr {[mean_latency core_clk] - [mean_latency host_clk]}]
}
global_connect
puts [format "host clock: %d delay cells, core_clk leads host_clk by %.3f ns at slow" $host_delay_count $host_gap]
cts_time "host clock"

# CLOCK PINS
estimate_parasitics -placement
set clock_prefix cts_clock
source $::env(FLOW_DIR)/clock_repair.tcl
detailed_placement
cts_time "clock pins"

# REPAIR
unset_case_analysis [get_ports scan_en]
set_max_transition $signal_slew_max [current_design]
estimate_parasitics -placement
foreach port $electrical_free_ports { unset_case_analysis [get_ports $port] }
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
cts_time "repair design"
foreach port $electrical_free_ports { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 20
cts_time "repair setup"
repair_timing -hold -hold_margin $hold_slack_margin -setup_margin $cts_setup_margin -max_buffer_percent 10
detailed_placement
cts_time "repair hold"

# Legalizing the hold buffers moves cells on critical paths, so setup gets a second pass.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 20 -skip_buffer_removal
detailed_placement
cts_time "setup again"
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out/merope_rx.odb
cts_time "written"

source $::env(FLOW_DIR)/report_clocks.tcl
cts_time "clock report"
