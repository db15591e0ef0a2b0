# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# TopMetal2 belongs to the chip, so the block stops at TopMetal1 and exposes those straps as its supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The SRAM supply pins are upright Metal4 bars, VDD! along the pin edge and VDDARRAY! along the far edge, so two
# narrow bands of Metal5 straps cross them and leave the rest of Metal5 over the macro free for routing.
set strap_band [expr {$sram_strap_pitch * $sram_strap_count}]
foreach master_name [lsort -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]} }]] {
    set master [[ord::get_db] findMaster $master_name]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    foreach orientation {R0 MX} {
        set grid_name sram_${orientation}_$master_name
        define_pdn_grid -name $grid_name -macro -cells $master_name -orient $orientation -voltage_domains CORE \
            -halo {0 0 0 0} -grid_over_boundary
        # VDDARRAY! has its own bars on the half away from the pins, so a second band crosses the far edge.
        foreach offset [list $sram_strap_inset [expr {$macro_height - $sram_strap_inset - $strap_band}]] {
            add_pdn_stripe -grid $grid_name -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
                -offset $offset -number_of_straps $sram_strap_count
        }
        add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
    }
}

pdngen

# A macro supply pin that only a global connection reaches would pass unnoticed until sign-off.
check_power_grid -net VDD
check_power_grid -net VSS
