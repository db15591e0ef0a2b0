yosys -import

set out $::env(SYNTH_DIR)
set stdcell_lib $::env(SLOW_STDCELL_LIB)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# LIBRARIES AND RTL
read_liberty -lib $stdcell_lib
foreach lib $::env(SLOW_MACRO_LIBS) { read_liberty -lib $lib }
foreach file $::env(RTL_FILES) { read_verilog -defer $file }
hierarchy -check -top merope_rx -chparam NODE_UNITS $::env(NODE_UNITS)

# GENERIC SYNTHESIS
synth -top merope_rx -flatten -run :fine
opt -full -purge

# The default carry chain is a ripple, too slow for the 40-bit accumulators, so adders are built as Kogge-Stone trees.
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top merope_rx -run fine:check
opt_clean -purge

# Registers take the name of the net they drive, so signoff and equivalence see RTL names.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt_clean
abc -D $::env(CLOCK_PERIOD_PS) -liberty $stdcell_lib -script $::env(FLOW_DIR)/abc_speed.script {*}$dont_use_args
opt_clean -purge

# TIES AND CLEANUP
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero

insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# REPORTS AND NETLIST
set report_libs [list -liberty $stdcell_lib]
foreach lib $::env(SLOW_MACRO_LIBS) { lappend report_libs -liberty $lib }
tee -o $out/cells.rpt stat {*}$report_libs
write_verilog -noattr -noexpr -nohex -nodec $out/merope_rx.v
