# Spare cells for metal-only ECOs, a cluster within reach of every register's D driver
# Sourced by flow/global_route.tcl after the last repair that adds D drivers in number, inside its incremental
# global route, so that the tie nets are routed with the rest.
source [file join [file dirname [info script]] spare_clusters.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach $::env(SPARE_REACH)

# Rounds of cover and placement
# The cover is eco/spare_plan.py's, run on a copy of the layout as it stands, so that the flow and make spare-plan
# agree. Where the rows are full, legalization spreads a cluster by up to 30 um and its centre moves, which left
# 123 registers beyond the reach in a trial on revision 2's reference. Each later round therefore plans again
# from the clusters' legal places, for the registers left beyond the reach only, with half the reach: at the full
# reach, two trials kept planning one to three clusters a round that legalization moved out of reach again.
set spare_rounds 6
set created {}
set targets {}
set tie_nets {}
set cluster 0
for {set round 1} {$round <= $spare_rounds + 1} {incr round} {
  set plan $reports/spare_plan_$round.txt
  set centres [plan_spare_centres $build/spare_plan_input.odb $plan \
    {*}[expr {$round > 1 ? "--keep-present --plan-reach [expr {$spare_reach / 2.0}]" : ""}]]
  puts "spare cells: round $round plans [llength $centres] clusters"
  if {![llength $centres]} {
    break
  }
  if {$round > $spare_rounds} {
    error "spare cells: registers still beyond $spare_reach um of every cluster after $spare_rounds rounds ($plan)"
  }
  lassign [place_spare_clusters $centres $cluster] round_created round_targets round_ties
  lappend created {*}$round_created
  lappend targets {*}$round_targets
  lappend tie_nets {*}$round_ties
  incr cluster [llength $centres]
}

# Hold them
# Supplies go on first, since global_connect skips a dont_touch cell. Being dont_touch, the spares and their tie
# nets are left alone by the later repairs.
connect_supplies
foreach inst $created {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report
set report [open $reports/spare_cells.txt w]
puts $report "# instance master x_um y_um moved_um"
set area 0.0
set largest_move 0
foreach inst $created target $targets {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set moved [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  set largest_move [expr {max($largest_move, $moved)}]
  puts $report [format "%s %s %.3f %.3f %.2f" [$inst getName] [$master getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($moved) / $dbu}]]
  dict incr kinds [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $report
puts [format "spare cells: %d in %d clusters, %.1f um2, largest move in legalization %.2f um" [llength $created] \
  $cluster $area [expr {double($largest_move) / $dbu}]]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "  %-28s %4d" $kind [dict get $kinds $kind]]
}

# Leakage at ss
# The tie nets hold the inputs still, so leakage is all they draw. The report's internal power comes from the
# default input activity and is left aside.
report_power -corner slow -instances [get_cells $spare_prefix*] > $reports/spare_power.txt
set leakage 0.0
set handle [open $reports/spare_power.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 5 && [string match $spare_prefix* [lindex $line 4]]} {
    set leakage [expr {$leakage + [lindex $line 2]}]
  }
}
close $handle
puts [format "spare cells: leakage %.4f mW at ss" [expr {$leakage * 1e3}]]
