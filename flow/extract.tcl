source $::env(FLOW_DIR)/read_views.tcl

# One extraction with the flow's nominal rules, written three times: nominal for the typical corner, and with the
# capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as the sign-off timing scales the same rules.
# adjust_rc scales the extracted values, not the last adjusted ones (a net of 2.104 fF read 1.653 fF for 0.88/1.12).
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
adjust_rc -cc_factor $rc_max_factor -gndc_factor $rc_max_factor
write_spef [file rootname $::env(EXTRACT_SPEF)]_max.spef
adjust_rc -cc_factor $rc_min_factor -gndc_factor $rc_min_factor
write_spef [file rootname $::env(EXTRACT_SPEF)]_min.spef
