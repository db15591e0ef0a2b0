source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/decap_charge_$::env(REVISION).tcl
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[catch {read_db $::env(DATABASE)} message]} {
    puts "decap report: FAIL cannot read $::env(DATABASE): $message"
    exit 1
}

# AREA BY TILE
# A tile's free row area is its row area less its logic cells, so that the share reads the same before and after
# fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($decap_tile * $dbu)}]
proc tile_add {table key value} {
    upvar $table area
    if {![info exists area($key)]} { set area($key) 0.0 }
    set area($key) [expr {$area($key) + $value}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $tile + 1) * $tile}]} {
        set end [expr {min([$box xMax], ($x / $tile + 1) * $tile)}]
        tile_add rows "[expr {$y / $tile}] [expr {$x / $tile}]" [expr {double($end - $x) * $height / $dbu / $dbu}]
    }
}
set count 0
set eco_count 0
set total_area 0.0
set total_capacitance 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set key "[expr {$y / $tile}] [expr {$x / $tile}]"
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_decap_* $master]} {
        if {![string match decap_* [$inst getName]]} {
            puts "decap report: FAIL decap cell [$inst getName] does not carry the flow's decap name"
            exit 1
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            puts "decap report: FAIL [$inst getName] is [$inst getPlacementStatus], not LOCKED"
            exit 1
        }
        tile_add decap $key $area
        tile_add capacitance $key [dict get $decap_cells $master]
        incr count
        if {[string match decap_eco_* [$inst getName]]} { incr eco_count }
        set total_area [expr {$total_area + $area}]
        set total_capacitance [expr {$total_capacitance + [dict get $decap_cells $master]}]
    } elseif {[string match sg13g2_fill_* $master]} {
        tile_add fill $key $area
    } elseif {![[$inst getMaster] isBlock]} {
        tile_add logic $key $area
    }
}
if {!$count} {
    puts "decap report: FAIL no decap cell in $::env(DATABASE)"
    exit 1
}

# TABLE
# One line per tile with rows: its switched charge, decap area and capacitance, and decap's share of the tile's
# free row area.
set out [open $::env(DECAP_REPORT) w]
puts $out "tile_row,tile_column,charge_pc,decap_um2,decap_pf,fill_um2,free_um2,decap_share_of_free,target_pf"
foreach key [lsort -dictionary [array names rows]] {
    lassign $key tile_row tile_column
    set charge [lindex $decap_charge $tile_row $tile_column]
    set decap_area [expr {[info exists decap($key)] ? $decap($key) : 0.0}]
    set fill_area [expr {[info exists fill($key)] ? $fill($key) : 0.0}]
    set logic_area [expr {[info exists logic($key)] ? $logic($key) : 0.0}]
    set free [expr {$rows($key) - $logic_area}]
    set share [expr {$free > 0 ? $decap_area / $free : 0.0}]
    set tile_capacitance [expr {[info exists capacitance($key)] ? $capacitance($key) / 1000.0 : 0.0}]
    puts $out [format "%d,%d,%.3f,%.0f,%.2f,%.0f,%.0f,%.3f,%.1f" $tile_row $tile_column $charge $decap_area $tile_capacitance \
        $fill_area $free $share [expr {$charge / $decap_droop}]]
}
close $out
set free_total 0.0
foreach key [array names rows] {
    set free_total [expr {$free_total + $rows($key) - ([info exists logic($key)] ? $logic($key) : 0.0)}]
}
puts [format "decap report: %d decap cells (%d put back by the ECO), %.0f um2, %.0f pF, %.1f%% of the free row area, table in %s" \
    $count $eco_count $total_area [expr {$total_capacitance / 1000.0}] [expr {100.0 * $total_area / $free_total}] \
    $::env(DECAP_REPORT)]
