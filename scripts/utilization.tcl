foreach name {DATABASE UTILIZATION_MIN UTILIZATION_MAX} {
    if {![info exists ::env($name)]} { error "utilization: $name is not set" }
}
set database $::env(DATABASE)
if {[string match *.def $database]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# CELL AREA
# Fill, decap, tap and end cells are physical only and leave the figure. With a spare database the spares are
# counted from it alone.
set spare_path ""
if {[info exists ::env(SPARE_DATABASE)]} { set spare_path $::env(SPARE_DATABASE) }
set cell_area 0.0
set sram_area 0.0
set cell_count 0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match decap_* [$inst getName]] || ($spare_path ne "" && [string match spare_* [$inst getName]])} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match sg13g2_fill_* [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# SPARE CLUSTERS
# The synthesized netlist has no spares yet, so they are taken from the placed database, read into a database of
# its own beside the netlist's.
set spare_area 0.0
set spare_count 0
set spare_clusters {}
if {$spare_path ne ""} {
    if {![file exists $spare_path]} {
        puts "utilization: FAIL no spare database $spare_path"
        exit 1
    }
    set spare_db [odb::dbDatabase_create]
    if {[string match *.def $spare_path]} {
        odb::read_lef $spare_db $::env(TECH_LEF)
        odb::read_lef $spare_db $::env(STDCELL_LEF)
        foreach lef $::env(MACRO_LEFS) { odb::read_lef $spare_db $lef }
        odb::read_def [$spare_db getTech] $spare_path
    } else {
        odb::read_db $spare_db $spare_path
    }
    set spare_block [[$spare_db getChip] getBlock]
    set spare_dbu [expr {double([$spare_block getDbUnitsPerMicron])}]
    foreach inst [$spare_block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] / $spare_dbu * [$master getHeight] / $spare_dbu}]
        incr spare_count
        if {$cluster ni $spare_clusters} { lappend spare_clusters $cluster }
    }
    if {!$spare_count} {
        puts "utilization: FAIL no spare cells in $spare_path"
        exit 1
    }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} { error "utilization: the database has no core area" }
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

puts [format "utilization: die  %9.2f x %9.2f um, %7.4f mm2, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height * 1e-6}] [expr {$die_width / $die_height}]]
puts [format "utilization: core %9.2f x %9.2f um, %7.4f mm2, aspect %.3f" $core_width $core_height \
    [expr {$core_area * 1e-6}] [expr {$core_width / $core_height}]]
puts [format "utilization: %d standard cells %.4f mm2, %d SRAMs %.4f mm2" $cell_count [expr {$cell_area * 1e-6}] \
    $sram_count [expr {$sram_area * 1e-6}]]

set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)
if {!$spare_count} {
    if {$utilization < $low || $utilization > $high} {
        puts [format "utilization: FAIL %.2f%% of the core, outside %s%% to %s%%" $utilization $low $high]
        exit 1
    }
    puts [format "utilization: PASS %.2f%% of the core, within %s%% to %s%%" $utilization $low $high]
    exit 0
}

# The netlist alone must reach the floor, and the spare clusters count against the ceiling.
set total [expr {100.0 * ($cell_area + $sram_area + $spare_area) / $core_area}]
puts [format "utilization: %d spare cells in %d clusters %.4f mm2, from %s" $spare_count [llength $spare_clusters] \
    [expr {$spare_area * 1e-6}] $spare_path]
set failed 0
if {$utilization < $low} {
    puts [format "utilization: FAIL %.2f%% of the core without the spare clusters, below %s%%" $utilization $low]
    set failed 1
}
if {$total > $high} {
    puts [format "utilization: FAIL %.2f%% of the core with the spare clusters, above %s%%" $total $high]
    set failed 1
}
if {$failed} { exit 1 }
puts [format "utilization: PASS %.2f%% of the core with the spare clusters, %.2f%% without, within %s%% to %s%%" \
    $total $utilization $low $high]
