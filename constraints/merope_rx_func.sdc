# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# Functional mode holds scan shift and scan test off, which also puts the reset synchronizers back in the path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

set fe_inputs [get_ports fe_sample_*]
set fe_outputs [get_ports fe_corr_*]
set_input_delay {*}$core_outside -max 5.65 $fe_inputs
set_input_delay {*}$core_outside -min 0.0 $fe_inputs
set_output_delay {*}$core_outside -max 5.65 $fe_outputs
set_output_delay {*}$core_outside -min 0.0 $fe_outputs

set host_inputs [get_ports {host_in_data* host_in_valid host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data* host_out_valid}]
set_input_delay {*}$host_outside -max 9.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 9.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Scan ports carry no functional data. A short budget keeps the chain ends timed in this mode too.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
# Resets are asserted without a clock, so the path to every reset pin is bounded rather than timed, and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Gray pointers, link handshakes and FIFO words between the unrelated clocks end in sync_2ff stage1_reg or behind a
# synchronized pointer, so they are bounded below two core cycles instead of being timed edge to edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
