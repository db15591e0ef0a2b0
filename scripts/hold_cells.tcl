foreach name {DATABASE HOLD_CELL_LIMIT} {
    if {![info exists ::env($name)]} { error "hold cells: $name is not set" }
}
set database $::env(DATABASE)
if {[string match *.def $database]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# HOLD CELLS
# repair_timing -hold names its buffers and delay cells hold<N>, in the clock tree stage and in the ECO alike.
# Spare and decap cells are left out by name, whatever their master.
proc is_hold_cell {inst} {
    if {[regexp {^(spare|decap)_} [$inst getName]]} { return 0 }
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

set design_count 0
set spare_count 0
set decap_count 0
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} { incr design_count }
    if {[string match spare_* [$inst getName]]} { incr spare_count }
    if {[string match decap_* [$inst getName]]} { incr decap_count }
}
puts "hold cells: $spare_count spare and $decap_count decap cells left out"

# MACRO INPUTS
# Each macro input is followed back through the hold cells that drive it. A cell shared by several inputs counts once.
set found {}
set total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_cells {}
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        incr pins
        set net [$iterm getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {![is_hold_cell $cell]} break
            if {[$cell getName] ni $macro_cells} { lappend macro_cells [$cell getName] }
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    set fresh 0
    foreach name $macro_cells {
        if {![dict exists $found $name]} {
            dict set found $name 1
            incr fresh
        }
    }
    incr total $fresh
    puts [format "hold cells: %-60s %4d on %d inputs" [$inst getName] [llength $macro_cells] $pins]
}

set limit $::env(HOLD_CELL_LIMIT)
puts "hold cells: $design_count in the design, $total on macro inputs"
if {$total > $limit} {
    puts "hold cells: FAIL $total on macro inputs, limit $limit"
    exit 1
}
puts "hold cells: PASS $total on macro inputs, limit $limit"
