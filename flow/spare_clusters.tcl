# Spare cluster planning and placement, shared by flow/spare_cells.tcl (global route) and flow/route_check.tcl

# Cluster centres in database units from eco/spare_plan.py, run on a copy of the layout as it stands
proc plan_spare_centres {layout plan args} {
  global project_dir
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  write_db $layout
  exec openroad -no_splash -exit -python $project_dir/eco/spare_plan.py --db $layout --out $plan \
    --reach $::env(SPARE_REACH) --pitch $::env(SPARE_PITCH) {*}$args >@ stdout 2>@ stderr
  file delete $layout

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
  return $centres
}

# Clusters at the centres, numbered from first, legalized with every other cell held where it was
# Three rows a cluster around its centre, the widest cells first into the shortest row, with a site between
# neighbours. Inputs all take the cluster's tie-low net, and outputs stay open. Returns the new instances, their
# target places and the tie nets.
proc place_spare_clusters {centres first} {
  global spare_cluster spare_prefix tie_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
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

  set created {}
  set targets {}
  set tie_nets {}
  set fresh {}
  set cluster $first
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
  # Every other cell, earlier spares included, is locked for the legalization and must stay where it was, so a
  # spare that lands on the layout's cells moves to the nearest free sites instead.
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
  return [list $created $targets $tie_nets]
}
