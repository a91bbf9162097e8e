# Spare cover top-up, and nets whose extracted wires fall apart routed again
# The repairs after global route add and move D drivers after the spare clusters are placed, and in the layout of
# the core-reset change they left one register of cid_top 1.1 um and two of cid_top_l32 2.7 um beyond the reach.
# Clusters are added for those registers only, as the later rounds of flow/spare_cells.tcl add them.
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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set spare_reach $::env(SPARE_REACH)
set masters {}
foreach name [concat $spare_cluster [lindex $tie_cell 0]] {
  lappend masters [[ord::get_db] findMaster $name]
}
set tie_master [lindex $masters end]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set cluster 0
while {[$block findInst [format "%s%02d_tie" $spare_prefix $cluster]] ne "NULL"} {
  incr cluster
}
set first_cluster $cluster
set created {}
set tie_nets {}
for {set round 1} {$round <= 4} {incr round} {
  set plan_layout $build/route_check_plan_input.odb
  set plan $reports/route_check_spare_plan_$round.txt
  write_db $plan_layout
  exec openroad -no_splash -exit -python $project_dir/eco/spare_plan.py --db $plan_layout --out $plan \
    --reach $spare_reach --pitch $::env(SPARE_PITCH) --keep-present --plan-reach [expr {$spare_reach / 2.0}] \
    >@ stdout 2>@ stderr
  file delete $plan_layout
  set centres {}
  set handle [open $plan]
  set listing 0
  foreach line [split [read $handle] \n] {
    if {[string match "# cluster *" $line]} {
      set listing 1
    } elseif {$listing && $line eq ""} {
      break
    } elseif {$listing} {
      lappend centres [list [expr {round([lindex $line 1] * $dbu)}] [expr {round([lindex $line 2] * $dbu)}]]
    }
  }
  close $handle
  puts "route_check: spare round $round plans [llength $centres] clusters"
  if {![llength $centres]} {
    break
  }
  if {$round == 4} {
    error "route_check: registers still beyond $spare_reach um of every cluster ($plan)"
  }

  # Three rows a cluster around its centre, as flow/spare_cells.tcl builds them
  set fresh {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format "%s%02d_" $spare_prefix $cluster]
    set lengths {0 0 0}
    set members {{} {} {}}
    set position 0
    foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
      set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
      lset members $shortest [concat [lindex $members $shortest] [list $master]]
      lset lengths $shortest [expr {[lindex $lengths $shortest] + [$master getWidth] + $site_width}]
    }
    set first_row [expr {[$core yMin] + (($centre_y - 3 * $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set first_row [expr {max([$core yMin], min([$core yMax] - 3 * $row_height, $first_row))}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
    set tie_net [odb::dbNet_create $block ${prefix}low]
    [$tie findITerm [lindex $tie_cell 2]] connect $tie_net
    for {set line 0} {$line < 3} {incr line} {
      set y [expr {$first_row + $line * $row_height}]
      set left [expr {$centre_x - [lindex $lengths $line] / 2}]
      set x [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
      foreach master [lindex $members $line] {
        if {$master eq $tie_master} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master $prefix$position]
          incr position
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set fresh [$inst getName] 1
        lappend created $inst
        set x [expr {$x + [$master getWidth] + $site_width}]
      }
    }
    lappend tie_nets $tie_net
    incr cluster
  }

  # Only the new cells move, onto free sites
  set before {}
  foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]]} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  legalise_only $fresh
  dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location} {
      error "route_check: spare placement moved $name"
    }
  }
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
