# Fill, the final database and the hand-off netlist, DEF and parasitics
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 14_route_check corners

filler_placement $filler_cells
check_placement -verbose
connect_supplies
check_macros

# The database and DEF are written ahead of extraction, which would drop the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# Extracted timing at the slow corner, for the stage report and the hand-off. Sign-off extracts on its own.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
check_constraints finish
report_stage_timing finish
