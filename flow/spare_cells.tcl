# Spare cells for metal-only ECOs, a cluster within reach of every register's D driver
# Sourced by flow/global_route.tcl after the last repair that adds D drivers in number, inside its incremental
# global route, so that the tie nets are routed with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set spare_reach $::env(SPARE_REACH)
set spare_pitch $::env(SPARE_PITCH)

# Masters
set masters {}
foreach name [concat $spare_cluster [lindex $tie_cell 0]] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![is_approved $name]} {
    error "spare cell $name is not an approved cell"
  }
  lappend masters $master
}
set tie_master [lindex $masters end]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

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
  set plan_layout $build/spare_plan_input.odb
  set plan $reports/spare_plan_$round.txt
  write_db $plan_layout
  exec openroad -no_splash -exit -python $project_dir/eco/spare_plan.py --db $plan_layout --out $plan \
    --reach $spare_reach --pitch $spare_pitch \
    {*}[expr {$round > 1 ? "--keep-present --plan-reach [expr {$spare_reach / 2.0}]" : ""}] >@ stdout 2>@ stderr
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
  puts "spare cells: round $round plans [llength $centres] clusters"
  if {![llength $centres]} {
    break
  }
  if {$round > $spare_rounds} {
    error "spare cells: registers still beyond $spare_reach um of every cluster after $spare_rounds rounds ($plan)"
  }

  # Clusters
  # Three rows a cluster around its centre, the widest cells first into the shortest row, with a site between
  # neighbours. Inputs all take the cluster's tie-low net, and outputs stay open.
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
        lappend targets [list $x $y]
        set x [expr {$x + [$master getWidth] + $site_width}]
      }
    }
    lappend tie_nets $tie_net
    incr cluster
  }

  # Legal places
  # Every other cell, the earlier rounds' spares included, is locked for the legalization and must stay where it
  # was, so a spare that lands on the layout's cells moves to the nearest free sites instead.
  set before {}
  foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]]} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  legalise_only $fresh
  dict for {name location} $before {
    if {[[$block findInst $name] getLocation] ne $location} {
      error "spare placement moved $name"
    }
  }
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
