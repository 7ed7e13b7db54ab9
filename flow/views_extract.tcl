# ------------------------------------------------------------------------------
# views_extract.tcl  Parasitics of the routed block for the views
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)

# One rule set serves every corner, as in sign-off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
