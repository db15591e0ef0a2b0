# CLOCK PIN SLEW
# The sign-off limit on clock-pin slew binds at the typical corner. A sink whose slew at the slowest corner is over
# the limit gets a buffer of its own beside it, shared by the flagged sinks of the same net.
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
    insert_buffer -buffer_cell $clock_slew_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${clock_prefix}_slew_$clock_buffers -net_name ${clock_prefix}_slew_net_$clock_buffers
    # The command appends a number to the names it is given, so the new net is found through a sink.
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts "clock repair: clock buffer ${clock_prefix}_slew_$clock_buffers for [llength $pins] sinks of $net_name"
    incr clock_buffers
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
