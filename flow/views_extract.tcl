# ------------------------------------------------------------------------------
# views_extract.tcl  Parasitics of the routed block for the views
# ------------------------------------------------------------------------------

set corner SS
source flow/views_design.tcl

# ==============================================================================
# Extraction
# ==============================================================================
# The platform's RC file gives the via resistances in the libraries' unit
# (kOhm), so it is sourced after them. Wires take the extraction rules. One
# rule set serves every corner, as in sign-off.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
