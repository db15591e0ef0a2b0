source $::env(FLOW_DIR)/settings.tcl

# NETLIST
# Eight chains of two flops, the last on host_clk, under the ports of merope_rx so that the scan shift check can
# read the case too.
set ports {
    {input core_clk} {input core_rst_n} {input host_clk} {input host_rst_n} {input scan_en} {input scan_mode}
    {input [7:0] scan_in} {output [7:0] scan_out}
    {input fe_sample_valid} {input [3:0] fe_sample_channel} {input [15:0] fe_sample_i} {input [15:0] fe_sample_q}
    {output fe_corr_valid} {output [3:0] fe_corr_channel} {output [15:0] fe_corr_gain} {output [15:0] fe_corr_freq}
    {input [31:0] host_in_data} {input host_in_valid} {output host_in_ready}
    {output [31:0] host_out_data} {output host_out_valid} {input host_out_ready}
}
set lines [list "module merope_rx ([join [lmap port $ports {lindex $port end}] {, }]);"]
foreach port $ports { lappend lines "[join $port { }];" }
lappend lines "wire core_tree, host_tree, core_reset, host_reset, low, spare_load;" \
    "sg13g2_buf_8 core_clock_root (.A(core_clk), .X(core_tree));" \
    "sg13g2_buf_8 host_clock_root (.A(host_clk), .X(host_tree));" \
    "sg13g2_buf_4 core_reset_buffer (.A(core_rst_n), .X(core_reset));" \
    "sg13g2_buf_4 host_reset_buffer (.A(host_rst_n), .X(host_reset));" \
    "sg13g2_tielo tie_low (.L_LO(low));" \
    "sg13g2_buf_1 eco_load (.A(spare_load), .X(fe_corr_valid));"
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain == 7 ? "host_tree" : "core_tree"}]
    set reset [expr {$chain == 7 ? "host_reset" : "core_reset"}]
    lappend lines "wire q_${chain}_0;" \
        "sg13g2_sdfrbpq_1 reg_${chain}_0 (.CLK($clock), .D(fe_sample_i\[$chain\]), .SCD(scan_in\[$chain\]), .SCE(scan_en), .RESET_B($reset), .Q(q_${chain}_0));" \
        "sg13g2_sdfrbpq_1 reg_${chain}_1 (.CLK($clock), .D(q_${chain}_0), .SCD(q_${chain}_0), .SCE(scan_en), .RESET_B($reset), .Q(scan_out\[$chain\]));"
}
lappend lines endmodule
set file [open spare_bad.v w]
puts $file [join $lines \n]
close $file

# FLOORPLAN
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_liberty $::env(SLOW_STDCELL_LIB)
read_verilog spare_bad.v
link_design merope_rx
initialize_floorplan -die_area {0 0 200 120} -core_area {10.08 7.56 189.6 113.4} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
set db [ord::get_db]
foreach name {core_tree host_tree} { [$block findNet $name] setSigType CLOCK }
global_placement -skip_initial_place -density 0.5

# CLUSTERS
# Built as flow/spares.tcl builds them, without dont_touch, which a DEF does not carry. Seven clusters in a row:
# 0 and 6 clean, 1 to 5 with one fault each.
set clusters 7
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set prefix spare_${cluster}_
    set domain [expr {$cluster == 6 ? "host" : "core"}]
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
        foreach {pin role_tie} $pins { [$inst findITerm $pin] connect [dict get $ties $role_tie] }
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect [$block findNet ${domain}_tree]
            [$inst findITerm RESET_B] connect [$block findNet ${domain}_reset]
        }
        lappend cells $inst
    }
    set x [expr {round((14.0 + $cluster * 25.0) * 1000)}]
    set y [expr {round((7.56 + 3.78 * 20) * 1000)}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
check_placement

# FAULTS
# cluster 1: a gate input floating and one on the design's tie, not the cluster's
[[$block findInst spare_1_xor0] findITerm B] disconnect
[[$block findInst spare_1_nand0] findITerm A] connect [$block findNet low]

# cluster 2: a spare output with a load
[[$block findInst spare_2_nor0] findITerm Y] connect [$block findNet spare_load]

# cluster 3: the flop's scan input on a chain
[[$block findInst spare_3_flop0] findITerm SCD] connect [$block findNet q_3_0]

# cluster 4: the flop's clock tied off
[[$block findInst spare_4_flop0] findITerm CLK] connect [$block findNet spare_4_lo0]

# cluster 5: a diode missing
odb::dbInst_destroy [$block findInst spare_5_diode1]

write_def spare_bad.def
