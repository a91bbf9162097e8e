# Detailed routing
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 10_global_route corners

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/detail_route_drc.rpt -verbose 1

check_antennas -report_file $reports/detail_route_antennas.txt
connect_supplies
save_stage 11_detail_route
