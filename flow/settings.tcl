# PLATFORM
set site_name CoreSite
set manufacturing_grid 0.005
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# TIMING
set rc_max_factor 1.12           ;# sign-off's capacitance at the slow corner over the nominal extraction rules
set rc_min_factor 0.88           ;# and at the fast corner
set rc_estimate_factor 1.03      ;# extracted over estimated wire capacitance, 515 nets of route-4 (0.97 the other way)

# FLOORPLAN
set core_utilization 0.50
set aspect_ratio 1.4
# Frozen at RTL freeze (54a799c): 1,412,882 um2 of cells and 1,931,808 um2 of SRAM fill 50.0% of this 1.4:1 core.
set frozen_core_width 3060.48
set frozen_core_height 2184.84
set die_margin 10.08           ;# no power ring, the supply pins are the TopMetal1 straps
set column_gap_min 120.0
set tier_channel 80.0
set halo_pin_side 11.0            ;# rows snap outward, so the open band stays below 15 um
set halo_other_side 10.0
set spine_max_density 45       ;# percent, held for the estimator of the final revision

# Macro plan: instance pattern, column, tier (1 = next to the spine), side.
set macro_plan {
    {*taps_ff*macro            west   1 north}
    {*taps_fb*macro            west   2 north}
    {*history_samples*macro    west   1 south}
    {*history_decisions*macro  west   2 south}
    {*check_even*macro         middle 1 north}
    {*deint_bank0*macro        middle 2 north}
    {*deint_bank2*macro        middle 3 north}
    {*check_odd*macro          middle 1 south}
    {*deint_bank1*macro        middle 2 south}
    {*posterior0_lo*macro      east   1 north}
    {*posterior0_hi*macro      east   2 north}
    {*writeback_lo*macro       east   3 north}
    {*posterior1_lo*macro      east   1 south}
    {*posterior1_hi*macro      east   2 south}
    {*writeback_hi*macro       east   3 south}
}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 1.8
set sram_strap_pitch 9.0
set sram_strap_count 4
set sram_strap_inset 3.0

# SCAN
set scan_chain_count 8
set scan_flop_pattern sg13g2_sdfrbpq*
set lockup_latch sg13g2_dllrq_1

# PLACEMENT
set place_density 0.62
set place_padding 1              ;# sites on each side of every cell in global placement only
set gpl_timing_driven 1          ;# untimed placement spread the equalizer staging controls (run place-4)
set place_setup_margin 0.4       ;# ns at slow, see doc/plan.rst (timing margins by stage)
set signal_slew_max 1.5          ;# ns, flow-only limit on data nets, 60% of the library's 2.507 ns at slow
set cap_margin 20                ;# percent below the Liberty capacitance limits
set slew_margin 20               ;# percent below every slew limit, the SRAM pins' 0.595 ns at slow too: A_BM pins
                                 ;# placed within it reached 0.70 ns once routed (run signoff-3)
set electrical_free_ports {scan_mode} ;# held by case analysis in func, freed for buffer_ports and repair_design,
                                 ;# which skip a constant net: scan_mode's 116 loads unbuffered reached 3.14 ns (run signoff-3)
set estimator_pattern u_noise.*  ;# the final revision's estimator, fenced to the spine (doc/plan.rst)
set sram_pin_distance_max 60     ;# um from a macro pin to its capture register or input driver, about 12 fF of wire at slow against the 64 fF pin limit
set sram_pin_buffer sg13g2_buf_4

# SPARE CELLS
# One cluster a grid point. Four ties, because Liberty's default_max_fanout of 8 binds them and the cluster has 25
# tied inputs (doc/plan.rst, spare cells).
set spare_pitch 200.0            ;# um
set spare_pin_channel 60.0       ;# um kept clear in front of a macro's pin edge, as sram_pin_distance_max
set spare_cluster_width 30.0     ;# um, the box whose corners must lie on rows
set spare_cluster_height 11.0
set spare_domain_radius 100.0    ;# um around a grid point in which its flops' clock decides the spare flop's
set spare_dense_pattern u_demapper.* ;# final revision: the grid is doubled from the fence to these registers
set spare_resets {core_clk u_reset_core.released host_clk u_reset_host.released}
set spare_ties {
    lo0 sg13g2_tielo L_LO
    lo1 sg13g2_tielo L_LO
    hi0 sg13g2_tiehi L_HI
    hi1 sg13g2_tiehi L_HI
}
set spare_gates {
    flop0  sg13g2_sdfrbp_1  {D lo0 SCD lo0 SCE lo0}
    buf0   sg13g2_buf_4     {A lo0}
    inv0   sg13g2_inv_2     {A lo0}
    inv1   sg13g2_inv_2     {A lo0}
    xor0   sg13g2_xor2_1    {A lo0 B lo0}
    mux0   sg13g2_mux2_2    {A0 lo1 A1 lo1 S lo1}
    nor0   sg13g2_nor2_2    {A lo1 B lo1}
    nor1   sg13g2_nor2_2    {A lo1 B lo1}
    nand0  sg13g2_nand2_2   {A hi0 B hi0}
    nand1  sg13g2_nand2_2   {A hi0 B hi0}
    a21oi0 sg13g2_a21oi_1   {A1 hi0 A2 hi0 B1 hi1}
    o21ai0 sg13g2_o21ai_1   {A1 hi1 A2 hi1 B1 hi1}
    diode0 sg13g2_antennanp {}
    diode1 sg13g2_antennanp {}
}

# CLOCK TREE
set tie_max_fanout 8
set cts_cluster_size 8         ;# the Liberty fanout limit
set cts_cluster_diameter 60
set cts_buffer_distance 200        ;# 100 gave 3.77 ns of insertion and -0.475 ns at the tree stage, 200 gave 3.47 and -0.215 (cts-a, cts-b)
set sram_lead_target 0.8       ;# ns at slow, covers the macro input hold
set cts_setup_margin 0.3         ;# ns at slow
set hold_slack_margin 0.05
set clock_slew_max 0.13          ;# ns at the slowest corner; the sign-off limit is 0.150 ns at typical
set clock_slew_buffer sg13g2_buf_4
set clock_fanout_buffer sg13g2_buf_8
set clock_max_fanout 8           ;# the Liberty fanout limit, which binds clock nets too

# DECOUPLING CELLS
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9} ;# fF between the rails at typical, ngspice with the kit's models
set decap_droop 0.12             ;# V, 10% of the supply, for one cycle's switched charge of a tile
set decap_reserve 0.25           ;# share of every gap left free for the ECO
set decap_spare_keepout 10.0     ;# um around each spare cluster
set decap_eco_margin 2.0         ;# um added to a new or resized cell's width on each side of the ECO's decap window

# ROUTING
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set antenna_diode_distance_max 20  ;# um from a repair diode to the nearest gate of its net; 97 diodes of release-2's base were farther, up to 134.6 um
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_layer_adjustment_retry {Metal2 0.55 Metal3 0.4 Metal4 0.1 Metal5 0.1} ;# after a first pass with overflow

set route_setup_margin 0.2       ;# ns at slow

# ECO
set eco_timing 1                 ;# timing repair on the routed database, rerouted from the guides
set eco_antenna_rounds 8          ;# three left 2 nets (run signoff-3); eco-t3 ended the base's last net in the fifth of five; the loop stops at none, so a layout that is clean sooner is unchanged
set eco_reroute_all 0             ;# only the nets that the stage changed or moved are routed again (doc/plan.rst, ECO routing)
set eco_antenna_first 1           ;# the routed input's antenna diodes after the timing repair, before the stage's route (base ECO 1:00:06 against 2:44:31, runs s5e, s5so3); the final's route then stops with DRT-1231 and is run again in a new process (eco.tcl)
set eco_setup_margin 0.05        ;# ns, new nets are timed without wire until the next extraction
set eco_resize_move_max 10.0     ;# um, a sized cell that legalization moves farther goes back to its old master
set shift_hold_margin 0.05       ;# ns, hold and removal in shift
set shift_delay_cell sg13g2_dlygate4sd3_1
set shift_delay_fast_ns 0.22     ;# ns, the cell's least delay at the fast corner is 0.24 (Liberty)
set shift_delay_slow_ns 0.75     ;# ns, its delay at the slow corner with a load, 0.54 unloaded (Liberty)

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
