foreach name {DATABASE CORNER FE_SKEW_MAX} {
    if {![info exists ::env($name)]} { error "clock report: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "clock report: unknown corner $corner" }
set upper [string toupper $corner]

# VIEWS
# One corner is loaded at a time, because with both loaded a clock arrival can mix their delays.
define_corners $corner
read_liberty -corner $corner $::env(${upper}_STDCELL_LIB)
foreach lib $::env(${upper}_MACRO_LIBS) { read_liberty -corner $corner $lib }
set database $::env(DATABASE)
if {[string match *.def $database]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
sta::find_timing_cmd 1

# ARRIVALS
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "clock report: no clock arrival at [get_full_name $pin]" }
    return [expr {[$path arrival] * 1e9}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {inst} {
    return [string match RM_* [get_property $inst ref_name]]
}

proc is_spare {inst} {
    return [string match spare_* [get_full_name $inst]]
}

# Ports among the start and end points are skipped, since they have no instance.
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set inst [get_cells -of_objects $pin]
    if {[is_macro $inst] || [is_spare $inst]} { return "" }
    return [get_pins -quiet [get_full_name $inst]/CLK]
}

# INSERTION DELAY
# Spare flops are listed apart and leave the means, against which the fe_ registers are judged.
set failures 0
set spare_arrivals [dict create]
foreach clock {core_clk host_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[is_macro $inst]} continue
        set time [arrival $pin]
        if {[is_spare $inst]} {
            dict set spare_arrivals [get_full_name $inst] [list $clock $time]
            continue
        }
        dict set register_arrival([get_full_name $pin]) $clock $time
        lappend times $time
    }
    if {![llength $times]} { error "clock report: no registers on $clock" }
    set clock_mean($clock) [mean $times]
    puts [format "clock report: %s %s insertion delay mean %.3f min %.3f max %.3f ns over %d registers" $clock $corner \
        $clock_mean($clock) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# SPARE FLOPS
# A spare flop's clock pin is on a clock-tree net when the net is of type CLOCK and a buffer, inverter or clock
# gate drives it; spare_check.tcl judges it, this report only lists it.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend spare_flops [list [$inst getName] $inst] }
}
set spare_flops [lmap pair [lsort -dictionary -index 0 $spare_flops] {lindex $pair 1}]
foreach clock {core_clk host_clk} {
    set times {}
    set tree_count 0
    foreach inst $spare_flops {
        set name [$inst getName]
        if {![dict exists $spare_arrivals $name] || [lindex [dict get $spare_arrivals $name] 0] ne $clock} continue
        set time [lindex [dict get $spare_arrivals $name] 1]
        lappend times $time
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && \
                [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
            incr tree_count
            set place "on clock-tree net [$net getName]"
        } else {
            set place "not on a clock-tree net, on [$net getName]"
        }
        puts [format "clock report: spare %s/CLK %s arrival %.3f ns at %s, %s" $name $clock $time $corner $place]
    }
    if {[llength $times]} {
        puts [format "clock report: %s %s %d spare flops, arrival min %.3f max %.3f ns, %d on clock-tree nets" $clock $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $tree_count]
    } else {
        puts "clock report: $clock $corner 0 spare flops"
    }
}
foreach inst $spare_flops {
    if {![dict exists $spare_arrivals [$inst getName]]} { puts "clock report: spare [$inst getName]/CLK is a sink of neither clock" }
}

# FE PORT REGISTERS
set fe_pins {}
foreach pin [get_fanout -from [get_ports fe_sample_*] -endpoints_only -flat] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} { lappend fe_pins [get_full_name $clock_pin] }
}
foreach pin [get_fanin -to [get_ports fe_corr_*] -startpoints_only -flat] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} { lappend fe_pins [get_full_name $clock_pin] }
}
set fe_pins [lsort -unique $fe_pins]
if {![llength $fe_pins]} { error "clock report: no registers on the fe_ ports" }
set limit $::env(FE_SKEW_MAX)
set offsets {}
foreach name $fe_pins {
    set offset [expr {[arrival [get_pins $name]] - $clock_mean(core_clk)}]
    lappend offsets $offset
    if {abs($offset) > $limit} {
        incr failures
        puts [format "clock report: FAIL %s is %+.3f ns from the core_clk mean at %s" $name $offset $corner]
    }
}
puts [format "clock report: %d fe_ registers at %s, offset from the core_clk mean %+.3f to %+.3f ns, limit %.3f" \
    [llength $fe_pins] $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $limit]

# SRAM CLOCK LEAD
# The lead of a clock pin is the mean arrival of the registers at the macro's other pins less the pin's own arrival.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_*"]
if {![llength $macros]} { error "clock report: no SRAM macros" }
set judge_lead [info exists ::env(SRAM_LEAD_MIN)]
foreach macro $macros {
    set macro_name [get_full_name $macro]
    set neighbours {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *_CLK $pin_name] && ![string match *BIST* $pin_name]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                set clock_pin [register_clock_pin $start]
                if {$clock_pin ne ""} { lappend neighbours [get_full_name $clock_pin] }
            }
        } elseif {[string match *DOUT* $pin_name]} {
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set clock_pin [register_clock_pin $end]
                if {$clock_pin ne ""} { lappend neighbours [get_full_name $clock_pin] }
            }
        }
    }
    set neighbours [lsort -unique $neighbours]
    if {![llength $neighbours] || ![llength $clock_pins]} { error "clock report: $macro_name has no registers or no clock pin" }
    set neighbour_times [lmap name $neighbours {arrival [get_pins $name]}]
    foreach clock_pin $clock_pins {
        set time [arrival $clock_pin]
        set leads [lmap neighbour $neighbour_times {expr {$neighbour - $time}}]
        set lead [mean $leads]
        set line [format "%s/%s lead at %s min %.3f mean %.3f max %.3f ns over %d registers" $macro_name \
            [get_property $clock_pin lib_pin_name] $corner [tcl::mathfunc::min {*}$leads] $lead [tcl::mathfunc::max {*}$leads] [llength $leads]]
        if {$judge_lead && ($lead < $::env(SRAM_LEAD_MIN) || $lead > $::env(SRAM_LEAD_MAX))} {
            incr failures
            puts "clock report: FAIL $line, outside $::env(SRAM_LEAD_MIN) to $::env(SRAM_LEAD_MAX)"
        } else {
            puts "clock report: $line"
        }
    }
}

if {$failures} {
    puts "clock report: FAIL $failures items at $corner"
    exit 1
}
puts "clock report: PASS at $corner"
