# WIRE RC BY CORNER
# Sign-off extracts with the nominal rules and times the slow corner with the capacitance times rc_max_factor and the
# fast corner with it times rc_min_factor. Every stage estimates each corner the same way, with the platform's layer
# values raised by rc_estimate_factor, the extracted over estimated wire capacitance measured on route-4.
set rc_file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set rc_corner_factor [dict create slow [expr {$rc_max_factor * $rc_estimate_factor}] typ $rc_estimate_factor \
    fast [expr {$rc_min_factor * $rc_estimate_factor}]]
foreach line $rc_lines {
    if {![regexp {^set_(layer|wire)_rc } $line]} continue
    foreach corner $::view_corners {
        set rc_args [lrange $line 1 end]
        set index [lsearch $rc_args -capacitance]
        if {$index >= 0} {
            lset rc_args [expr {$index + 1}] [expr {[lindex $rc_args [expr {$index + 1}]] * [dict get $rc_corner_factor $corner]}]
        }
        [lindex $line 0] {*}$rc_args -corner $corner
    }
}
