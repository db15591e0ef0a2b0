source $::env(FLOW_DIR)/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Stages time the slow and the fast corner. The ECO stage adds the typical one, since the SRAM pins' slew limits
# and the clock-pin slew limit bind there.
if {![info exists ::view_corners]} { set ::view_corners {slow fast} }
define_corners {*}$::view_corners
foreach corner $::view_corners {
    set prefix [string toupper $corner]
    read_liberty -corner $corner $::env(${prefix}_STDCELL_LIB)
    foreach lib $::env(${prefix}_MACRO_LIBS) { read_liberty -corner $corner $lib }
}

set_thread_count $::env(NUM_THREADS)
