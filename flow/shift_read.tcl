set shift_worst [dict create]
set shift_file [open $out/shift_hold.txt r]
foreach line [split [string trim [read $shift_file]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "shift: unreadable line in shift_hold.txt: $line" }
    dict set shift_worst {*}$line
}
close $shift_file
