set_case_analysis 0 [get_ports scan_en]
set report [open $out/clocks.rpt w]

proc nanoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc clock_pin_of {pin} {
    return [get_pins [get_full_name [get_property $pin instance]]/CLK]
}

# PORT REGISTERS
# The fe_ registers are found through the port buffers, since repair put one on every port.
proc port_flops {net direction} {
    set found {}
    if {$direction eq "in"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                set found [concat $found [port_flops [[$inst findITerm X] getNet] in]]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set found [port_flops [[$inst findITerm A] getNet] out]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend found "[$inst getName]/CLK"
        }
    }
    return $found
}

set fe_clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match fe_sample* $name]} { set fe_clock_pins [concat $fe_clock_pins [port_flops [$bterm getNet] in]] }
    if {[string match fe_corr* $name]} { set fe_clock_pins [concat $fe_clock_pins [port_flops [$bterm getNet] out]] }
}
set fe_clock_pins [lsort -unique [string map {\\ ""} $fe_clock_pins]]
puts "clocks: [llength $fe_clock_pins] fe_ port registers"

puts $report [format "%-9s %-6s %8s %8s %8s %8s %10s" clock corner mean min max spread fe_offset]
foreach clock {core_clk host_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set mean [dict get $means $corner]
        set times {}
        set fe_offset 0.0
        dict for {pin corners} $pins {
            set time [dict get $corners $corner]
            lappend times $time
            if {[string map {\\ ""} [get_full_name $pin]] in $fe_clock_pins} {
                set fe_offset [expr {max($fe_offset, abs($time - $mean))}]
            }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clocks: %s at %s, registers %s to %s ns (spread %s), mean insertion %s ns" $clock $corner \
            [nanoseconds $low] [nanoseconds $high] [nanoseconds [expr {$high - $low}]] [nanoseconds $mean]]
        puts $report [format "%-9s %-6s %8s %8s %8s %8s %10s" $clock $corner [nanoseconds $mean] [nanoseconds $low] \
            [nanoseconds $high] [nanoseconds [expr {$high - $low}]] [expr {$clock eq "core_clk" ? [nanoseconds $fe_offset] : "-"}]]
    }
}

# SRAM LEAD
set sram_pin_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend sram_pin_names "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $report ""
puts $report [format "%-60s %-6s %8s %8s" "sram clock pin" corner arrival lead]
foreach corner {slow fast} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set mean [dict get $means $corner]
    set leads {}
    foreach name $sram_pin_names {
        set time [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] core_clk $corner]
        lappend leads [expr {$mean - $time}]
        puts $report [format "%-60s %-6s %8s %8s" $name $corner [nanoseconds $time] [nanoseconds [expr {$mean - $time}]]]
    }
    puts "clocks: sram lead at $corner [nanoseconds [tcl::mathfunc::min {*}$leads]] to [nanoseconds [tcl::mathfunc::max {*}$leads]] ns"
}
close $report

# TIMING
foreach corner {slow fast} {
    puts [format "slack: %s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/worst_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
with_output_to_variable area { report_design_area }
puts "area: $area"
