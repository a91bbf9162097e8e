# Spare cover top-up, and nets whose extracted wires fall apart routed again
# The repairs after global route add and move D drivers after the spare clusters are placed, and in the layout of
# the core-reset change they left one register of cid_top 1.1 um and two of cid_top_l32 2.7 um beyond the reach.
# Clusters are added for those registers only, as the later rounds at global route add them.
# The detailed router may also reach two parts of a net through one pin's own shape, such as the long li1 input of
# an inv_4, and the extraction then leaves the net in two pieces: sign-off found a spare cluster's tie net so in
# the same layout. The nets that flow/split_nets.py finds in the routed stage's extraction are routed again from
# fresh guides, which served there.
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

global_route -start_incremental

# Spare clusters
source [file join [file dirname [info script]] spare_clusters.tcl]
set spare_reach $::env(SPARE_REACH)
set cluster 0
while {[$block findInst [format "%s%02d_tie" $spare_prefix $cluster]] ne "NULL"} {
  incr cluster
}
set first_cluster $cluster
set created {}
set tie_nets {}
for {set round 1} {$round <= 4} {incr round} {
  set plan $reports/route_check_spare_plan_$round.txt
  set centres [plan_spare_centres $build/route_check_plan_input.odb $plan --keep-present \
    --plan-reach [expr {$spare_reach / 2.0}]]
  puts "route_check: spare round $round plans [llength $centres] clusters"
  if {![llength $centres]} {
    break
  }
  if {$round == 4} {
    error "route_check: registers still beyond $spare_reach um of every cluster ($plan)"
  }
  lassign [place_spare_clusters $centres $cluster] round_created round_targets round_ties
  lappend created {*}$round_created
  lappend tie_nets {*}$round_ties
  incr cluster [llength $centres]
}
connect_supplies
foreach inst $created {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "route_check: [llength $created] spare cells in [expr {$cluster - $first_cluster}] clusters added"

if {[llength $names] || [llength $created]} {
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
} else {
  global_route -end_incremental
}
save_stage 14_route_check
