foreach name {DATABASE FLOW_DIR} {
    if {![info exists ::env($name)]} {
        puts "spare check: FAIL $name is not set"
        exit 1
    }
}
set database $::env(DATABASE)
if {![file exists $database]} {
    puts "spare check: FAIL no database $database"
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
source $::env(FLOW_DIR)/settings.tcl
set block [ord::get_db_block]

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "spare check: FAIL $text"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend names [pin_name $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend names "port [$bterm getName]" }
    }
    return $names
}

# Flops and latches by name, since a DEF read without Liberty marks no master sequential.
proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells are followed back to the net of the first other driver.
proc source_net {net} {
    set seen {}
    while {[$net getName] ni $seen} {
        lappend seen [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]] || $input eq "NULL"} break
        if {[$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $net
}

# The clock is followed back through the tree's buffers, the host clock's delay cells and clock gates to its port.
proc clock_domain {net} {
    global clock_domain_of
    set name [$net getName]
    if {[info exists clock_domain_of($name)]} { return $clock_domain_of($name) }
    set clock_domain_of($name) unclocked
    if {[llength [$net getBTerms]]} {
        set clock_domain_of($name) [[lindex [$net getBTerms] 0] getName]
        return $clock_domain_of($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return unclocked }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set input [$inst findITerm A]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
        set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set clock_domain_of($name) [clock_domain [$input getNet]] }
    return $clock_domain_of($name)
}

proc reset_root {net} {
    global reset_root_of
    set name [$net getName]
    if {![info exists reset_root_of($name)]} {
        set root [source_net $net]
        set reset_root_of($name) [join [driver_names $root] {, }]
        if {$reset_root_of($name) eq ""} { set reset_root_of($name) "open net [$root getName]" }
    }
    return $reset_root_of($name)
}

# CLUSTERS
set roles {}
set role_master [dict create]
foreach {role master pins} $spare_gates {
    lappend roles $role
    dict set role_master $role $master
}
foreach {role master pin} $spare_ties {
    lappend roles tie$role
    dict set role_master tie$role $master
}
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $name -> cluster role] || $role ni $roles} {
        fault "$name is named as a spare but is no role of a cluster"
        continue
    }
    dict set clusters $cluster $role $inst
}
if {![dict size $clusters]} {
    puts "spare check: FAIL no spare cells in $database"
    exit 1
}

# ORDINARY FLOPS
# The clock tree stage splits the reset into leaf nets, so each reset is followed back to its root, and a spare
# flop's reset is compared with the roots of the ordinary flops of its clock domain.
set domain_roots [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![is_register $inst]} continue
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"} continue
    dict incr domain_roots "[clock_domain [$clock getNet]] | [reset_root [$reset getNet]]"
}

# A DEF does not carry dont_touch, so on a DEF that rule cannot be judged and counts as a fault.
set def_input [string match *.def $database]
if {$def_input} { fault "dont_touch cannot be judged on a DEF, which does not carry it" }

set gate_count 0
set diode_count 0
set tie_count 0
set domains [dict create core_clk 0 host_clk 0]
foreach cluster [lsort -integer [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    set prefix spare_${cluster}_

    # COMPLETENESS
    foreach role $roles {
        if {![dict exists $cells $role]} { fault "cluster $cluster has no ${prefix}$role" }
    }

    # CELLS
    set unpowered {}
    dict for {role inst} $cells {
        set master [[$inst getMaster] getName]
        set expected [dict get $role_master $role]
        if {$role eq "flop0"} {
            if {[regsub {_[0-9]+$} $master ""] ne [regsub {_[0-9]+$} $expected ""]} { fault "[$inst getName] is $master, not $expected" }
        } elseif {$master ne $expected} {
            fault "[$inst getName] is $master, not $expected"
        }
        if {$role ne "flop0" && !$def_input && ![$inst isDoNotTouch]} { fault "[$inst getName] is not dont_touch" }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { fault "[$inst getName] is not placed" }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} { lappend unpowered [pin_name $iterm] }
        }
        if {[string match tie* $role]} {
            incr tie_count
        } elseif {[string match diode* $role]} {
            incr diode_count
        } else {
            incr gate_count
        }
    }
    if {[llength $unpowered]} {
        fault "cluster $cluster has [llength $unpowered] supply pins on no supply net, [lindex [lsort $unpowered] 0] first"
    }

    # TIE NETS
    set tie_nets {}
    foreach {role master pin} $spare_ties {
        set named [$block findNet ${prefix}$role]
        if {$named ne "NULL"} { lappend tie_nets $named }
        if {![dict exists $cells tie$role]} continue
        set tie [dict get $cells tie$role]
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            fault "[$tie getName]/$pin drives no net"
        } elseif {$net ne $named} {
            fault "[$tie getName]/$pin drives [$net getName], not ${prefix}$role"
            lappend tie_nets $net
        }
    }
    # A repair diode that the antenna step puts on a tie net loads nothing and is let pass.
    foreach net $tie_nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {![string match ${prefix}* [[$iterm getInst] getName]]} {
                fault "tie net [$net getName] of cluster $cluster reaches [pin_name $iterm], which is not a spare of the cluster"
            }
        }
        foreach bterm [$net getBTerms] { fault "tie net [$net getName] of cluster $cluster reaches port [$bterm getName]" }
    }

    # GATE INPUTS AND OUTPUTS
    dict for {role inst} $cells {
        if {[string match tie* $role]} continue
        if {[string match diode* $role]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { fault "[pin_name $iterm] is on net [[$iterm getNet] getName], not open" }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$role eq "flop0" && $pin in {CLK RESET_B}} continue
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {$other ne $iterm} { fault "spare output [pin_name $iterm] has a load, [pin_name $other] on net [$net getName]" }
                }
                foreach bterm [$net getBTerms] { fault "spare output [pin_name $iterm] has a load, port [$bterm getName]" }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                fault "[pin_name $iterm] is floating"
                continue
            }
            set drivers [driver_names $net]
            set driver [$net getFirstOutput]
            if {[llength $drivers] == 1 && $driver ne "NULL" && [is_tie [$driver getInst]] && \
                    [string match ${prefix}tie* [[$driver getInst] getName]]} continue
            set origin [[source_net $net] getFirstOutput]
            if {$role eq "flop0" && $pin eq "SCD" && $origin ne "NULL" && [is_register [$origin getInst]]} {
                fault "[pin_name $iterm] is on a scan chain, net [$net getName] after [pin_name $origin]"
            } elseif {$role eq "flop0" && $pin eq "SCE" && "port scan_en" in [driver_names [source_net $net]]} {
                fault "[pin_name $iterm] is on scan_en"
            } elseif {![llength $drivers]} {
                fault "[pin_name $iterm] is on net [$net getName], which has no driver"
            } else {
                fault "[pin_name $iterm] is on net [$net getName] driven by [join $drivers {, }], not by a tie of cluster $cluster"
            }
        }
    }

    # FLOP CLOCK AND RESET
    if {![dict exists $cells flop0]} continue
    set flop [dict get $cells flop0]
    set name [$flop getName]
    set clock [[$flop findITerm CLK] getNet]
    set domain ""
    if {$clock eq "NULL"} {
        fault "$name/CLK is floating"
    } else {
        set driver [$clock getFirstOutput]
        set domain [clock_domain $clock]
        if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
            fault "$name/CLK is tied off, net [$clock getName] from [pin_name $driver]"
        } elseif {$driver eq "NULL" && [llength [$clock getBTerms]]} {
            fault "$name/CLK is on port [[lindex [$clock getBTerms] 0] getName] itself, not on a clock-tree net"
        } elseif {$driver eq "NULL"} {
            fault "$name/CLK is on net [$clock getName], which has no driver"
        } elseif {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
            fault "$name/CLK is on net [$clock getName] driven by [pin_name $driver], not by a clock-tree buffer or clock gate"
        } elseif {[$clock getSigType] ne "CLOCK"} {
            fault "$name/CLK is on net [$clock getName] of type [$clock getSigType], not CLOCK"
        } elseif {$domain eq "unclocked"} {
            fault "$name/CLK is on net [$clock getName], which comes from no clock port"
        } elseif {$domain ni {core_clk host_clk}} {
            fault "$name/CLK is on net [$clock getName], which comes from $domain, not from core_clk or host_clk"
        } else {
            dict incr domains $domain
        }
    }
    set reset [[$flop findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
        fault "$name/RESET_B is floating"
    } elseif {[set origin [[source_net $reset] getFirstOutput]] ne "NULL" && [is_tie [$origin getInst]]} {
        fault "$name/RESET_B is tied off, net [$reset getName] from [pin_name $origin]"
    } elseif {$domain in {core_clk host_clk}} {
        set root [reset_root $reset]
        if {![dict exists $domain_roots "$domain | $root"]} {
            fault "$name/RESET_B is on net [$reset getName] from $root, which reaches no ordinary $domain flop"
        }
    }
}

set cluster_count [dict size $clusters]
if {$faults} {
    puts "spare check: $faults faults over $cluster_count clusters"
    exit 1
}
puts [format "spare check: PASS %d clusters, %d spare gates and flops, %d diodes, %d ties, %d flops on core_clk, %d on host_clk" \
    $cluster_count $gate_count $diode_count $tie_count [dict get $domains core_clk] [dict get $domains host_clk]]
