# Nets whose extracted wires fall apart, routed again
# The detailed router may reach two parts of a net through one pin's own shape, such as the long li1 input of an
# inv_4, and the extraction then leaves the net in two pieces: sign-off found a spare cluster's tie net so in a
# layout of the core-reset change. The nets that flow/split_nets.py finds in the routed stage's extraction are
# routed again from fresh guides, which served there.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_edit.tcl]
set ::clock_tree_built 1
open_stage $::env(CHECK_FROM) corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set listing [open $build/route_check_nets.txt]
set names [split [string trim [read $listing]] \n]
close $listing
puts "route_check: [llength $names] nets to route again: [join $names {, }]"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_check: no net $name in $::env(CHECK_FROM)"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  connect_supplies
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_check_drc.rpt -verbose 1
  set violations [check_antennas]
  if {$violations} {
    repair_antennas_held $diode_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_check_drc.rpt -verbose 1
  }
  check_antennas -report_file $reports/route_check_antennas.txt
  connect_supplies
  check_placement -verbose
}
save_stage 14_route_check
