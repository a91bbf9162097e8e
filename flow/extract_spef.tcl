# Parasitics extracted from a routed stage, written as SPEF for a later session
# Extraction changes the routed wires in the session's database, so a session that routes again reads the SPEF
# from this one instead of extracting itself. The stage and the SPEF come from SPEF_STAGE and SPEF_FILE.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage $::env(SPEF_STAGE)
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF_FILE)
