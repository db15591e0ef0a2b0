source $::env(FLOW_DIR)/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

define_corners slow fast
read_liberty -corner slow $::env(SLOW_STDCELL_LIB)
read_liberty -corner fast $::env(FAST_STDCELL_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_MACRO_LIBS) { read_liberty -corner fast $lib }

set_thread_count $::env(NUM_THREADS)
