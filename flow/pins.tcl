proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return $names
}

# PIN REGIONS
set west_names [port_names fe_*]
set east_names [concat [port_names host_in_*] [port_names host_out_*]]
set south_core_names [concat [port_names core_clk] [port_names core_rst_n] [port_names scan_en] [port_names scan_mode] [port_names scan_in*]]
set south_host_names [concat [port_names host_clk] [port_names host_rst_n] [port_names scan_out*]]

set_io_pin_constraint -pin_names $west_names -region left:[lindex $spine_west 0]-[lindex $spine_west 1]
set_io_pin_constraint -pin_names $east_names -region right:[lindex $spine_east 0]-[lindex $spine_east 1]
set_io_pin_constraint -pin_names $south_core_names -region bottom:[lindex $gap_west 0]-[lindex $gap_west 1]
set_io_pin_constraint -pin_names $south_host_names -region bottom:[lindex $gap_east 0]-[lindex $gap_east 1]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 20
