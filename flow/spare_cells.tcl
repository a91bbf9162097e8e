# Spare cells for metal-only ECOs, in small clusters through the logic band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Logic band
# The band lies between the macro rows, so that no spare stands in a macro channel.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set clearance [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
set band_left [expr {[$core xMin] + $clearance}]
set band_right [expr {[$core xMax] - $clearance}]
set band_bottom [expr {$band_bottom + $clearance}]
set band_top [expr {$band_top - $clearance}]

# Registers that draw the clusters
# Flops keep their module's name in the flat netlist, while gates don't. The pass-through stages stand at the
# core's edges beside their pins and are left out.
set focus_points {}
set other_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {__sdf\w+_\d+$} [[$inst getMaster] getName]] || [string match u_passthrough.* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $band_left || $x > $band_right || $y < $band_bottom || $y > $band_top} continue
  set focused 0
  foreach pattern $spare_focus {
    if {[string match $pattern $name]} {
      set focused 1
    }
  }
  if {$focused} {
    lappend focus_points [list $x $y]
  } else {
    lappend other_points [list $x $y]
  }
}

# Cluster centres
# Cuts across the wider side until each part holds its share of the registers, and takes each part's mean.
proc split_points {points count} {
  if {$count <= 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $first) / $count}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}
if {[llength $focus_points] < 4 * $spare_focus_clusters || [llength $other_points] < 4 * $spare_other_clusters} {
  error "too few registers in the logic band to share among the spare clusters\
    ([llength $focus_points] in the focus modules, [llength $other_points] elsewhere)"
}
set centres [concat [split_points $focus_points $spare_focus_clusters] [split_points $other_points $spare_other_clusters]]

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

# Clusters
# Three rows a cluster, the widest cells first into the shortest row, with a site between neighbours. Inputs all
# take the cluster's tie-low net, and outputs stay open.
set report [open $reports/spare_cells.txt w]
puts $report "# instance master x_um y_um"
set created {}
set tie_nets {}
set cluster 0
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
  set widest [tcl::mathfunc::max {*}$lengths]
  set left [expr {max($band_left, min($band_right - $widest, $centre_x - $widest / 2))}]
  set first_row [expr {max($band_bottom, min($band_top - 3 * $row_height, $centre_y - $row_height))}]
  set first_row [expr {[$core yMin] + (($first_row - [$core yMin]) / $row_height) * $row_height}]

  set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
  set tie_net [odb::dbNet_create $block ${prefix}low]
  [$tie findITerm [lindex $tie_cell 2]] connect $tie_net

  for {set line 0} {$line < 3} {incr line} {
    set y [expr {$first_row + $line * $row_height}]
    set x [expr {[$core xMin] + (($left + ($widest - [lindex $lengths $line]) / 2 - [$core xMin]) / $site_width) * $site_width}]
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
      puts $report [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend created $inst
      set x [expr {$x + [$master getWidth] + $site_width}]
    }
  }
  lappend tie_nets $tie_net
  incr cluster
}
close $report

# Hold them
# Supplies go on first, since global_connect skips a dont_touch cell. Being dont_touch, the spares and their tie
# nets are left alone by repair and by the tie fanout repair.
connect_supplies
foreach inst $created {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare cells: %d in %d clusters, %.1f um2" [llength $created] $cluster $area]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "  %-28s %4d" $kind [dict get $kinds $kind]]
}
