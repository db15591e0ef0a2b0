source $::env(FLOW_DIR)/clock_source.tcl

# SCAN FLOPS BY DOMAIN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]
set domains {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    dict lappend domains $domain [list $row $x $inst]
}

# Small domains go first, so at most one domain change falls inside a chain when one domain dominates.
set order {}
foreach domain [lsort -command {apply {{a b} {
        upvar domains domains
        expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
    }}} [dict keys $domains]] {
    puts "scan domain $domain: [llength [dict get $domains $domain]] flops"
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
        lappend order [list $domain [lindex $entry 2]]
    }
}

# CHAIN SPLIT
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set stop [expr {($chain + 1) * $total / $scan_chain_count}]
    set members [lrange $order $start [expr {$stop - 1}]]
    # A chain must never end on a synchronizer's first stage, so such a flop trades places with an earlier one.
    set last [expr {[llength $members] - 1}]
    if {[string match *stage1_reg* [[lindex $members $last 1] getName]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $members $other]
            if {[lindex $candidate 0] eq [lindex $members $last 0] && ![string match *stage1_reg* [[lindex $candidate 1] getName]]} {
                set members [lreplace $members $other $other [lindex $members $last]]
                set members [lreplace $members $last $last $candidate]
                break
            }
        }
    }
    lappend chains $members
    set start $stop
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster $lockup_latch]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set previous_clock ""
    foreach member [lindex $chains $chain] {
        lassign $member domain inst
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            # Lockup latch: transparent while the launching clock is low, so the next domain gets half a cycle of hold.
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
            set tie_net [odb::dbNet_create $block scan_lockup_high_$lockups]
            set latch_net [odb::dbNet_create $block scan_lockup_q_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_net
            set box [$inst getBBox]
            foreach placed [list $latch $tie] {
                $placed setLocation [$box xMin] [$box yMin]
                $placed setPlacementStatus PLACED
            }
            set previous_net $latch_net
            incr lockups
        }
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_enable
        set previous_net [[$inst findITerm Q] getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_domain $domain
    }

    # The scan output leaves its tie-off and takes the last flop of the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_tielo}} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
    }
}
puts "scan: [llength $chains] chains, $total flops, $lockups lockup latches"
