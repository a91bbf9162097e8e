# Distance from each register's D driver to the nearest spare cluster, by unit
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(REACH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cluster centres
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\\d+|tie)\$" [$inst getName] -> cluster]} {
    dict lappend members $cluster [centre $inst]
  }
}
if {![info exists members]} {
  error "no spare clusters named ${spare_prefix}NN_M in $::env(REACH_DB)"
}
set clusters {}
dict for {cluster points} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend clusters [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Registers and their D drivers
# A D net driven from an input port has no driver cell in the block and is counted with the tied ones.
set tie_master [lindex $tie_cell 0]
set registers 0
set skipped {}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__*df* $master]} continue
  set name [$inst getName]
  set unit [expr {[regexp {^((?:[^.\\]|\\.)+)\.} $name -> prefix] ? $prefix : $design}]
  dict incr units $unit
  incr registers

  set pin [$inst findITerm D]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  if {$net eq "NULL"} {
    error "register $name ($master) has no D net"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver port
      }
    }
    if {$driver eq "NULL"} {
      error "register $name: D net [$net getName] has no driver"
    }
    dict lappend skipped $unit [list $name port]
    continue
  }
  if {[[$driver getMaster] getName] eq $tie_master} {
    dict lappend skipped $unit [list $name tie]
    continue
  }

  lassign [centre $driver] x y
  set best ""
  foreach entry $clusters {
    lassign $entry cluster cluster_x cluster_y
    set distance [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $dbu}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  dict lappend found $unit [list {*}$best $name [[$driver getMaster] getName]]
}
if {!$registers} {
  error "no registers (sky130_fd_sc_hd__*df*) in $::env(REACH_DB)"
}

# Table by unit
set lines [list "database $::env(REACH_DB): [llength $clusters] spare clusters, $registers registers" ""]
lappend lines [format "%-18s %9s %7s %8s %8s %8s  %-8s  %-28s  %s" unit registers skipped measured \
  "median" "largest" cluster "driver master" register]
set total 0
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  set skips [expr {[dict exists $skipped $unit] ? [llength [dict get $skipped $unit]] : 0}]
  set entries [lsort -real -index 0 [expr {[dict exists $found $unit] ? [dict get $found $unit] : {}}]]
  set measured [llength $entries]
  if {$measured + $skips != $count} {
    error "unit $unit: $count registers, but $measured measured and $skips skipped"
  }
  incr total $count
  if {!$measured} {
    lappend lines [format "%-18s %9d %7d %8d %8s %8s  %-8s  %-28s  %s" $unit $count $skips 0 - - - - -]
    continue
  }
  set middle [expr {$measured / 2}]
  set median [lindex $entries $middle 0]
  if {$measured % 2 == 0} {
    set median [expr {($median + [lindex $entries $middle-1 0]) / 2}]
  }
  lassign [lindex $entries end] largest cluster name driver
  lappend lines [format "%-18s %9d %7d %8d %8.1f %8.1f  %-8s  %-28s  %s" $unit $count $skips $measured \
    $median $largest $spare_prefix$cluster $driver $name]
}
if {$total != $registers} {
  error "the table holds $total registers of $registers"
}

# Skipped registers
lappend lines "" "skipped (tie cell or input port driving D):"
if {![dict size $skipped]} {
  lappend lines "  none"
}
dict for {unit entries} $skipped {
  foreach entry $entries {
    lappend lines "  $unit [lindex $entry 0] [lindex $entry 1]"
  }
}

# Commonest drive-1 gates
# Spares are left out, since they have no function.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare_prefix* [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(\w+)_1$} $master -> kind]} continue
  if {[regexp {df|dl|buf|fill|decap|tap|conb|diode} $kind]} continue
  dict incr gates $master
}
lappend lines "" "commonest drive-1 gates, spares left out:"
foreach {master count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $gates] 0 15] {
  lappend lines [format "  %-28s %6d" $master $count]
}

set out [open $::env(REACH_OUT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
