yosys -import

set sources $::env(PROOF_SOURCES)
set modules {clock_gate eq_multiplier eq_slicer eq_filter_lane demapper eq_scheduler}

# GOLD AND GATE
foreach {side rtl} [list gold $::env(GOLD_RTL) gate $::env(GATE_RTL)] {
    set files [list $sources/cell.v]
    foreach module $modules { lappend files $rtl/$module.v }
    lappend files $sources/eq_core.v $sources/eq_rate.v
    read_verilog -sv {*}$files
    hierarchy -check -top eq_rate
    yosys proc
    flatten
    yosys rename eq_rate $side
    design -stash $side
}

# MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
opt_clean
write_rtlil $::env(MITER)
