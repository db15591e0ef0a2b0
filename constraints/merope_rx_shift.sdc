# CLOCKS
# Both clock ports carry the same tester clock in shift, so the two domains are timed as one synchronous pair.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk host_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# Shift holds scan test and scan enable on, which bypasses the reset synchronizers and keeps every SRAM disabled.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

set core_inputs [get_ports {fe_sample_* scan_in* core_rst_n}]
set core_outputs [get_ports {fe_corr_* scan_out*}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set host_inputs [get_ports {host_in_data* host_in_valid host_out_ready host_rst_n}]
set host_outputs [get_ports {host_in_ready host_out_data* host_out_valid}]
set_input_delay {*}$host_outside -max 16.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 16.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs
