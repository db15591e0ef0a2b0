foreach name {DATABASE SPARE_LIST} {
    if {![info exists ::env($name)]} {
        puts "spare list: FAIL $name is not set"
        exit 1
    }
}
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "spare list: FAIL no database $database"
    exit 1
}
if {[string match *.def $database]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SPARES
# Sorted by cluster and then by name, so that two revisions' lists compare line by line.
set rows {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} { lappend rows [list $cluster [$inst getName] $inst] }
}
if {![llength $rows]} {
    puts "spare list: FAIL no spare cells in $database"
    exit 1
}
set rows [lsort -integer -index 0 [lsort -index 1 $rows]]

# A tie row gives its output net, any other row the net of each signal input, the flop's clock and reset among
# them; an open input, as a diode's, is written pin=(open).
set clusters [dict create]
set counts [dict create spare 0 diode 0 tie 0]
set lines [list "name,cell,x_um,y_um,orientation,pins"]
foreach row $rows {
    lassign $row cluster name inst
    dict incr clusters $cluster
    set cell [[$inst getMaster] getName]
    set tie [string match sg13g2_tie* $cell]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {($tie && [$iterm isOutputSignal]) || (!$tie && [$iterm isInputSignal])} {
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "(open)" : [$net getName]}]"
        }
    }
    if {$tie} {
        dict incr counts tie
    } elseif {[string match sg13g2_antenna* $cell]} {
        dict incr counts diode
    } else {
        dict incr counts spare
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s,%s,%.3f,%.3f,%s,%s" $name $cell [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] [join [lsort $pins] " "]]
}

set file [open $::env(SPARE_LIST) w]
puts $file [join $lines \n]
close $file
puts [format "spares: %d clusters, %d spare gates and flops, %d diodes, %d ties in %s" [dict size $clusters] \
    [dict get $counts spare] [dict get $counts diode] [dict get $counts tie] $::env(SPARE_LIST)]
