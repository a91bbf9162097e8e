# Worst setup paths into the correlator on a global-route database, at the slow corner
source [file join [file dirname [info script]] .. .. flow common.tcl]
set ::clock_tree_built 1
open_stage 10_global_route corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
read_constraints $func_sdc
set ends [get_pins -hierarchical u_correlator.*/D]
puts "correlator flops: [llength $ends]"
report_checks -path_delay max -to $ends -group_path_count 5 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -to $ends -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay max -through [get_pins -hierarchical u_correlator.*] -group_path_count 5 -format end -corner slow
