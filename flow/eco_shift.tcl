source $::env(FLOW_DIR)/read_views.tcl
set out $::env(ECO_DIR)

# SHIFT HOLD LIST
# Timing repair runs in func, where the crossings and the resets have no hold check. In shift both clock ports carry
# one tester clock, so the host-to-core crossings and the reset synchronizers are timed edge to edge there. This
# session times the routed, extracted layout in shift and lists every hold and removal endpoint under the margin,
# with its worst slack over both corners, for the ECO session to pad.
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_spef -corner slow $out/route_max.spef
read_spef -corner fast $out/route_min.spef

set worst [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $shift_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
    puts [format "eco shift: %s hold worst %.3f total %.3f" $corner [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
}
set file [open $out/shift_hold.txt w]
dict for {pin slack} $worst { puts $file [format "%s %.4f" $pin $slack] }
close $file
puts "eco shift: [dict size $worst] endpoints under $shift_hold_margin ns"
