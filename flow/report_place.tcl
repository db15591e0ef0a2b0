set out $::env(BUILD_DIR)/place

# TIMING AT SLOW IN FUNC
set_case_analysis 0 [get_ports scan_en]
set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
puts [format "slack: worst %.3f ns, total %.3f ns at slow in func, margin %.2f ns" $worst $total $place_setup_margin]

set summary [open $out/summary.rpt w]
puts $summary [format "worst slack %.3f ns, total negative slack %.3f ns (slow corner, func)" $worst $total]
puts $summary [format "%-8s %-6s %-60s %s" slack stages start end]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set stages [expr {[llength [get_property $path_end points]] / 2}]
    puts $summary [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] $stages \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    > $out/worst_paths.rpt
with_output_to_variable area { report_design_area }
set summary [open $out/summary.rpt a]
puts $summary $area
close $summary
