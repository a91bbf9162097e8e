# Detailed routing, then antenna repair on the routed wires
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 10_global_route corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list -droute_end_iter $route_end_iteration -output_drc $reports/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# Repair after global routing judges the guides; the routed wires can still break the rule (67 nets in the first
# full pass). Each round adds diodes beside the gates of the nets that break it and routes again.
set antenna_rounds 3
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "antenna check after routing, round $round: $violations"
  if {!$violations} {
    break
  }
  repair_antennas_held $diode_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments
}

check_antennas -report_file $reports/detail_route_antennas.txt
connect_supplies
save_stage 11_detail_route
