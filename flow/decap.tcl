# DECOUPLING CELLS
# Each tile of the charge table (flow/decap_charge_REVISION.tcl) gets decap for its switched charge per core cycle
# at a droop of decap_droop, as far as its free sites allow after the ECO's share of every gap and the keep-out
# around each spare cluster. Decaps are LOCKED: the kit's decap cells are CORE SPACER like fill, and a fill removal
# or a legalization would otherwise take or move them. The rule and its figures are in doc/plan.rst.
source $::env(FLOW_DIR)/decap_charge_$::env(REVISION).tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($decap_tile * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_masters {}
foreach {name capacitance} $decap_cells {
    set master [$db findMaster $name]
    lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] $capacitance]
}
set site_capacitance [expr {[lindex $decap_masters 0 2] / [lindex $decap_masters 0 1]}]

# OCCUPIED SITES
# Every placed cell and every spare cluster, widened by the keep-out, blocks its sites.
set keep [expr {round($decap_spare_keepout * $dbu)}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        if {[dict exists $clusters $cluster]} {
            lassign [dict get $clusters $cluster] x0 y0 x1 y1
            dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set occupied [dict create]
proc decap_block {y x0 x1} {
    upvar occupied occupied
    dict lappend occupied $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
        decap_block $y [$box xMin] [$box xMax]
    }
}
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y0 - $keep || [$row_box yMin] >= $y1 + $keep} continue
        decap_block [$row_box yMin] [expr {$x0 - $keep}] [expr {$x1 + $keep}]
    }
}

# GAPS BY TILE
set gaps [dict create]
foreach row $rows {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set origin [$row_box xMin]
    set end [$row_box xMax]
    set taken {}
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 1] > $origin && [lindex $span 0] < $end} { lappend taken $span }
        }
    }
    set cursor $origin
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $end $end]]] {
        lassign $span x0 x1
        set x0 [expr {min($x0, $end)}]
        if {$x0 > $cursor} {
            # Gap from cursor to x0, in whole sites of the row.
            set first [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
            set sites [expr {($x0 - $first) / $site_width}]
            if {$sites > 0} {
                set center [expr {$first + $sites * $site_width / 2}]
                set key "[expr {$y / $tile}] [expr {$center / $tile}]"
                dict lappend gaps $key [list $y $first $sites [$row getOrient]]
            }
        }
        set cursor [expr {max($cursor, $x1)}]
        if {$cursor >= $end} break
    }
}

# FILL BY TILE
# A gap keeps decap_reserve of its sites free for the ECO, half at each end beside the cells, and takes decap only
# for the share that its tile needs.
set fence NULL
foreach region [$block getRegions] {
    if {[$region getName] eq "estimator_spine"} {
        set fence $region
        set fence_box [lindex [$region getBoundaries] 0]
    }
}
set count 0
set area 0.0
set capacitance 0.0
set limited 0
set tiles_with_charge 0
set target_total 0.0
dict for {key tile_gaps} $gaps {
    lassign $key tile_row tile_column
    set charge [lindex $decap_charge $tile_row $tile_column]
    if {$charge eq "" || $charge <= 0} continue
    incr tiles_with_charge
    set target [expr {$charge / $decap_droop * 1000.0}]  ;# fF
    set target_total [expr {$target_total + $target}]
    set free_sites 0
    foreach gap $tile_gaps { incr free_sites [lindex $gap 2] }
    set room [expr {$free_sites * (1.0 - $decap_reserve) * $site_capacitance}]
    set share [expr {1.0 - $decap_reserve}]
    if {$target < $room} {
        set share [expr {$share * $target / $room}]
    } else {
        incr limited
    }
    foreach gap $tile_gaps {
        lassign $gap y first sites orient
        set budget [expr {int(floor($sites * $share))}]
        set cells {}
        set used 0
        foreach entry $decap_masters {
            lassign $entry master width cell_capacitance
            while {$used + $width <= $budget} {
                lappend cells $entry
                incr used $width
            }
        }
        if {!$used} continue
        set x [expr {$first + (($sites - $used) / 2) * $site_width}]
        foreach entry $cells {
            lassign $entry master width cell_capacitance
            set x1 [expr {$x + $width * $site_width}]
            # A decap across the fence's edge would break the region check, so its sites go to fill.
            set in_fence 0
            if {$fence ne "NULL" && $y >= [$fence_box yMin] && $y < [$fence_box yMax]} {
                set in_fence [expr {$x >= [$fence_box xMin] && $x1 <= [$fence_box xMax]}]
                if {!$in_fence && $x < [$fence_box xMax] && $x1 > [$fence_box xMin]} {
                    set x $x1
                    continue
                }
            }
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            if {$in_fence} { [lindex [$fence getGroups] 0] addInst $inst }
            set x $x1
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set capacitance [expr {$capacitance + $cell_capacitance}]
        }
    }
}
puts [format "decap: %d cells, %.0f um2, %.0f pF against a target of %.0f pF; %d of %d tiles with switched charge limited by their free sites" \
    $count $area [expr {$capacitance / 1000.0}] [expr {$target_total / 1000.0}] $limited $tiles_with_charge]
