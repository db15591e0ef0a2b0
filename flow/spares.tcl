source $::env(FLOW_DIR)/clock_source.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# KEEP-OUTS
# A macro keeps its halo on three sides and the pin channel in front of its pin edge, where the capture registers,
# input drivers and hold buffers of its pins sit. A placement blockage (the base's spine) is kept out too.
set spare_half_x [expr {round($spare_cluster_width / 2.0 * $dbu)}]
set spare_half_y [expr {round($spare_cluster_height / 2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {round($halo_other_side * $dbu)}]
    set channel [expr {round($spare_pin_channel * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        lappend keepouts [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $side}] \
            [expr {[$box xMax] + $side}] [expr {[$box yMax] + $channel}]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $channel}] \
            [expr {[$box xMax] + $side}] [expr {[$box yMax] + $side}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]

proc spare_inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc spare_row_at {x y} {
    global row_boxes
    foreach row $row_boxes {
        if {[spare_inside $x $y [lrange $row 0 3]]} { return $row }
    }
    return ""
}

# A cluster needs rows under all four corners of its box and no keep-out over any of them.
proc spare_place_free {x y} {
    global keepouts spare_half_x spare_half_y
    foreach dx [list -$spare_half_x $spare_half_x] {
        foreach dy [list -$spare_half_y $spare_half_y] {
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            if {[spare_row_at $cx $cy] eq ""} { return 0 }
            foreach box $keepouts {
                if {[spare_inside $cx $cy $box]} { return 0 }
            }
        }
    }
    return 1
}

# DENSE AREA
# The final revision doubles the grid from the estimator's fence to the demapper's registers, where a late change
# of the estimator or of the equalizer-to-demapper path would land. The base has no fence and keeps the even grid.
set fence NULL
foreach region [$block getRegions] {
    if {[$region getName] eq "estimator_spine"} { set fence $region }
}
set dense_box ""
set fence_box ""
if {$fence ne "NULL"} {
    set box [lindex [$fence getBoundaries] 0]
    set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $spare_dense_pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no cell matches $spare_dense_pattern" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] * 9 / 10}]
    set dense_box [list \
        [expr {min([lindex $fence_box 0], [lindex $xs $low])}] [expr {min([lindex $fence_box 1], [lindex $ys $low])}] \
        [expr {max([lindex $fence_box 2], [lindex $xs $high])}] [expr {max([lindex $fence_box 3], [lindex $ys $high])}]]
}

# GRID
set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[spare_place_free $x $y]} { lappend points [list $x $y even] }
    }
}
set dense_points 0
if {$dense_box ne ""} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
            if {[spare_inside $x $y $dense_box] && [spare_place_free $x $y]} {
                lappend points [list $x $y dense]
                incr dense_points
            }
        }
    }
}

# CLOCK DOMAIN AND RESET
# A cluster among host_clk registers takes host_clk, any other core_clk. A spare flop's reset is its domain's
# synchronized reset after the scan-mode bypass mux, the net that the tree stage builds the reset tree from.
set flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [$clock getNet] eq "NULL"} continue
    set domain [clock_source [$clock getNet]]
    if {$domain ni {core_clk host_clk}} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $domain]
}
foreach {domain released_name} $spare_resets {
    set released [$block findNet $released_name]
    if {$released eq "NULL"} { error "spares: no net $released_name for the $domain reset" }
    set spare_reset($domain) $released
    foreach iterm [$released getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            set spare_reset($domain) [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set spare_clock($domain) [[$block findBTerm $domain] getNet]
    puts "spares: $domain spare flops take reset net [$spare_reset($domain) getName]"
}
set radius [expr {round($spare_domain_radius * $dbu)}]
proc spare_domain {x y} {
    global flops radius
    set host 0
    set core 0
    foreach flop $flops {
        lassign $flop fx fy domain
        if {abs($fx - $x) > $radius || abs($fy - $y) > $radius} continue
        if {$domain eq "host_clk"} { incr host } else { incr core }
    }
    expr {$host > $core ? "host_clk" : "core_clk"}
}

# CLUSTERS
# Gates and diodes are dont_touch, and so are the ties, which repair_tie_fanout would otherwise replace by new ones.
# The flop stays free for the tree builder (ODB-0370). Its outputs, like every gate output, stay open.
set spare_count 0
set diode_count 0
set cluster 0
set domains [dict create core_clk 0 host_clk 0]
set area 0.0
foreach point $points {
    lassign $point x y kind
    set domain [spare_domain $x $y]
    dict incr domains $domain
    set prefix spare_${cluster}_
    set ties [dict create]
    set cells {}
    foreach {role master pin} $spare_ties {
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie$role]
        set net [odb::dbNet_create $block ${prefix}$role]
        [$tie findITerm $pin] connect $net
        dict set ties $role $net
        lappend cells $tie
    }
    foreach {role master pins} $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}$role]
        foreach {pin role_tie} $pins {
            [$inst findITerm $pin] connect [dict get $ties $role_tie]
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $spare_clock($domain)
            [$inst findITerm RESET_B] connect $spare_reset($domain)
        }
        lappend cells $inst
        if {[string match sg13g2_antenna* $master]} {
            incr diode_count
        } else {
            incr spare_count
        }
    }

    # Cells are set out in three rows around the grid point, and detailed placement legalizes them.
    set row [spare_row_at $x $y]
    set row_height [expr {[lindex $row 3] - [lindex $row 1]}]
    set start_x [expr {$x - $spare_half_x}]
    set cursor $start_x
    set line -1
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $x + $spare_half_x} {
            set cursor $start_x
            incr line
        }
        set cell_y [expr {[lindex $row 1] + $line * $row_height}]
        set cell_row [spare_row_at $cursor $cell_y]
        $inst setOrient [lindex $cell_row 4]
        $inst setLocation $cursor $cell_y
        $inst setPlacementStatus PLACED
        incr cursor $width
        set area [expr {$area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    if {$fence_box ne "" && [spare_inside $x $y $fence_box]} {
        foreach inst $cells { [lindex [$fence getGroups] 0] addInst $inst }
    }
    incr cluster
}
# Supplies are joined before dont_touch is set, because global_connect skips a dont_touch cell.
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}
puts [format "spares: %d clusters (%d on the dense grid), %d spare gates and flops, %d diodes, %.0f um2, %d on core_clk, %d on host_clk" \
    $cluster $dense_points $spare_count $diode_count $area [dict get $domains core_clk] [dict get $domains host_clk]]
