# Port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]
open_stage 7_scan_chains

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port that switches gets a buffer beside its pin. scan_en is held by case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Tie cells
# Synthesis leaves one tie cell for each value, wired across the core, so every tied pin gets its own beside it.
repair_tie_fanout -separation 1 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 1 [lindex $tie_cell 0]/[lindex $tie_cell 2]

# Electrical repair
# repair_design leaves a net held by case analysis alone, so scan_en is released for the repair and held again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports scan_en]
connect_supplies

# conb_1 beside some cells breaks a well rule in the GDS, so it keeps one site clear on each side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/place_${net}_errors.txt
}

check_macros
estimate_parasitics -placement
check_constraints detail_place
report_stage_timing detail_place
save_stage 8_detail_place
