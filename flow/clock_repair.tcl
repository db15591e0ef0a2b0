# CLOCK PIN SLEW
# The sign-off limit on clock-pin slew binds at the typical corner. A sink whose slew at the slowest corner is over
# the limit gets a buffer beside it, shared only with the flagged sinks of the same net that lie within
# cts_cluster_diameter of the first sink of its cluster. One buffer for every flagged sink of a net, placed at
# their centroid, drove three clock gates 580 um apart at 0.54 ns of slew and put the deinterleaver's capture
# clocks 0.5 ns late, which left 57 scan-input hold misses at sign-off (release-1).
set flagged [dict create]
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK */GATE */GATE_N}] {
    if {[get_property $pin slew_max] <= $clock_slew_max} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "clock repair: clock pin [get_full_name $pin] is not an instance pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock repair: clock pin [get_full_name $pin] has no net" }
    dict lappend flagged [$net getName] $pin
}
set clock_buffers 0
set cluster_reach [expr {[ord::microns_to_dbu $cts_cluster_diameter]}]
dict for {net_name pins} $flagged {
    set sinks {}
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend sinks [list [$box xMin] [$box yMin] $pin]
    }
    set clusters {}
    foreach sink [lsort -integer -index 0 $sinks] {
        lassign $sink x y
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex [lindex $clusters $index] 0] seed_x seed_y
            if {abs($x - $seed_x) <= $cluster_reach && abs($y - $seed_y) <= $cluster_reach} {
                lset clusters $index [concat [lindex $clusters $index] [list $sink]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend clusters [list $sink] }
    }
    foreach cluster $clusters {
        set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster]}]]
        set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]]
        set cluster_pins [lmap sink $cluster {lindex $sink 2}]
        insert_buffer -buffer_cell $clock_slew_buffer -load_pins $cluster_pins -location [list $x $y] \
            -buffer_name ${clock_prefix}_slew_$clock_buffers -net_name ${clock_prefix}_slew_net_$clock_buffers
        # The command appends a number to the names it is given, so the new net is found through a sink.
        [[sta::sta_to_db_pin [lindex $cluster_pins 0]] getNet] setSigType CLOCK
        puts "clock repair: clock buffer ${clock_prefix}_slew_$clock_buffers for [llength $cluster_pins] sinks of $net_name"
        incr clock_buffers
    }
}
puts "clock repair: $clock_buffers clock buffers for pin slew"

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
        insert_buffer -buffer_cell $clock_fanout_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name ${clock_prefix}_fanout_$fanout_buffers -net_name ${clock_prefix}_fanout_net_$fanout_buffers
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr fanout_buffers
    }
    puts "clock repair: [llength $sinks] sinks of [$net getName] split over $group_count buffers"
}
puts "clock repair: $fanout_buffers clock buffers for fanout"
