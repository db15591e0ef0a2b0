source $::env(FLOW_DIR)/read_views.tcl
set out $::env(BUILD_DIR)/floorplan

read_verilog $::env(BUILD_DIR)/synth/merope_rx.v
link_design merope_rx
read_sdc $::env(FUNC_SDC)

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
    }
}

# The core was sized once from the frozen base netlist. Both revisions keep it, so it is no longer taken from the
# netlist at hand.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
puts [format "outline: std %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $std_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# The platform's tracks miss the cell grid, so every routing layer gets the cell pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO COLUMNS
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

foreach entry $macro_plan {
    lassign $entry pattern column tier side
    set matches [get_cells $pattern]
    if {[llength $matches] != 1} {
        error "macro plan: $pattern matches [llength $matches] instances"
    }
    set inst [sta::sta_to_db_inst $matches]
    set master [$inst getMaster]
    set macro($column,$side,$tier) $inst
    set width($inst) [expr {[$master getWidth] / double($dbu)}]
    set height($inst) [expr {[$master getHeight] / double($dbu)}]
    if {![info exists column_width($column)] || $width($inst) > $column_width($column)} {
        set column_width($column) $width($inst)
    }
}

set free_width [expr {$core_urx - $core_llx - $column_width(west) - $column_width(middle) - $column_width(east)}]
set column_gap [expr {max($column_gap_min, $free_width / 4.0)}]
set edge_space [expr {($free_width - 2 * $column_gap) / 2.0}]
set column_left(west) [expr {$core_llx + $edge_space}]
set column_left(middle) [expr {$column_left(west) + $column_width(west) + $column_gap}]
set column_left(east) [expr {$column_left(middle) + $column_width(middle) + $column_gap}]

foreach column {west middle east} {
    set center [expr {$column_left($column) + $column_width($column) / 2.0}]
    foreach side {north south} {
        set tiers [llength [array names macro $column,$side,*]]
        set edge [expr {$side eq "north" ? $core_ury : $core_lly}]
        for {set tier $tiers} {$tier >= 1} {incr tier -1} {
            set inst $macro($column,$side,$tier)
            set x [expr {$core_llx + 0.48 * round(($center - $width($inst) / 2.0 - $core_llx) / 0.48)}]
            if {$side eq "north"} {
                set y [expr {$core_lly + 3.78 * floor(($edge - $height($inst) - $core_lly) / 3.78)}]
                set edge [expr {$y - $tier_channel}]
                set orientation R0
            } else {
                set y [expr {$core_lly + 3.78 * ceil(($edge - $core_lly) / 3.78)}]
                set edge [expr {$y + $height($inst) + $tier_channel}]
                set orientation MX
            }
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            set inner_edge($column,$side) [expr {$side eq "north" ? $y : $y + $height($inst)}]
        }
    }
}

# ROWS
# Rows stop at the halo so that only the pin side keeps a narrow channel for hold buffers.
cut_rows -halo_width_x $halo_other_side -halo_width_y $halo_pin_side

# SPINE BLOCKAGE
set spine_bottom [expr {max($inner_edge(west,south), $inner_edge(middle,south)) + $halo_pin_side}]
set spine_top [expr {min($inner_edge(west,north), $inner_edge(middle,north)) - $halo_pin_side}]
set spine_left [expr {$column_left(west) + $column_width(west)}]
set spine_right $column_left(middle)
create_blockage -region [list $spine_left $spine_bottom $spine_right $spine_top] -max_density $spine_max_density

# The outline rule counts the synthesized netlist, so that netlist is kept on its floorplan for the utilization check.
write_db $out/unscanned.odb

# SCAN FLOPS
# Scan flops are swapped in before the power grid because scan_replace crashes on IHP once the grid exists.
scan_replace

# PINS
set spine_west [list [expr {$inner_edge(west,south) + $halo_pin_side}] [expr {$inner_edge(west,north) - $halo_pin_side}]]
set spine_east [list [expr {$inner_edge(east,south) + $halo_pin_side}] [expr {$inner_edge(east,north) - $halo_pin_side}]]
set gap_west [list [expr {$column_left(west) + $column_width(west) + 20}] [expr {$column_left(middle) - 20}]]
set gap_east [list [expr {$column_left(middle) + $column_width(middle) + 20}] [expr {$column_left(east) - 20}]]
source $::env(FLOW_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

write_db $out/merope_rx.odb
