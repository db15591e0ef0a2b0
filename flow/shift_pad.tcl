# SHIFT HOLD PADDING
# Each endpoint of shift_worst gets delay cells of its own, enough for the missing slack at the fast corner, where
# they are quickest. Most are crossings or reset pins, which func bounds by set_max_delay with no hold check. A pin
# that func times is padded only where setup at slow has room for the delay.
set shift_cells 0
dict for {pin_name slack} $shift_worst {
    set count [expr {int(ceil(($shift_hold_margin - $slack) / $shift_delay_fast_ns))}]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "shift: hold at $pin_name ($slack ns) not padded, a port"
        continue
    }
    set setup_slack [get_property $pin slack_max]
    if {[string is double -strict $setup_slack] && $setup_slack < $count * $shift_delay_slow_ns + $shift_setup_margin} {
        puts "shift: hold at $pin_name ($slack ns) not padded, func setup slack $setup_slack ns"
        continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $shift_delay_cell -load_pins $pin -location [list [ord::dbu_to_microns [$box xMin]] \
            [ord::dbu_to_microns [$box yMin]]] -buffer_name ${shift_prefix}_$shift_cells -net_name ${shift_prefix}_net_$shift_cells
        incr shift_cells
    }
}
puts "shift: $shift_cells delay cells for hold and removal"
