# SHIFT HOLD LIST
# Timing repair runs in func, where the crossings and the resets have no hold check. In shift both clock ports carry
# one tester clock, so the host-to-core crossings and the reset synchronizers are timed edge to edge there. Every hold
# and removal endpoint under the margin at any corner is listed with its worst slack. The session must read no other
# SDC, since read_sdc adds to the constraints already read.
read_sdc $::env(SHIFT_SDC)
set shift_worst [dict create]
foreach corner $::view_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $shift_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $shift_worst $pin] || $slack < [dict get $shift_worst $pin]} { dict set shift_worst $pin $slack }
    }
    puts [format "shift: %s hold worst %.3f total %.3f" $corner [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
}
puts "shift: [dict size $shift_worst] endpoints under $shift_hold_margin ns"

set file [open $out/shift_hold.txt w]
dict for {pin slack} $shift_worst { puts $file [format "%s %.4f" $pin $slack] }
close $file
