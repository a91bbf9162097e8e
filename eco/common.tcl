# Procedures shared by the ECO stages

proc must_find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "ECO: no [string tolower $kind] named $name in the database"
  }
  return $object
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

proc master_kind {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
  regsub {_\d+$} $kind {} kind
  return $kind
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gates within a few levels of a flop's D input
proc d_cone {flop depth} {
  set cone {}
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *df* [[$driver getMaster] getName]] || [dict exists $cone [$driver getName]]} {
        continue
      }
      dict set cone [$driver getName] $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Nets that carry a net's value through buffers
proc buffered_copies {net {depth 3}} {
  set copies {}
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [master_kind $inst] ni {buf clkbuf}} continue
    set copy [output_net $inst]
    if {$copy ne "NULL"} {
      lappend copies $copy {*}[buffered_copies $copy [expr {$depth - 1}]]
    }
  }
  return $copies
}

proc nearest_copy {nets point} {
  lassign $point x y
  set best ""
  foreach net $nets {
    lassign [inst_centre [driver_of $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Spare clusters by number
proc spare_clusters {} {
  global spare_prefix
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(tie|\\d+)\$" [$inst getName] -> cluster member]} continue
    dict lappend clusters $cluster $inst
  }
  return $clusters
}

# Edits
proc connect_pin {inst pin net} {
  global edits
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # A spare's tie net is dont_touch, which odb enforces on every connection change.
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend edits [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  return $net
}

# Free sites
# Each row is a list of stretches that hold fill or nothing, so a new cell can only take the place of fill.
# A gap between stretches is a real cell.
proc index_fill {} {
  global free_rows row_orient filler_cells
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_orient($y) [$row getOrient]
    set free_rows($y) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    lappend free_rows([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach y [array names free_rows] {
    set free_rows($y) [lsort -integer -index 0 $free_rows($y)]
  }
}

# Contiguous runs of fill or free sites in a row, as {start end}
proc free_runs {y} {
  global free_rows
  set runs {}
  foreach stretch $free_rows($y) {
    lassign $stretch start end
    if {[llength $runs] && [lindex $runs end 1] == $start} {
      lset runs end 1 $end
    } else {
      lappend runs [list $start $end]
    }
  }
  return $runs
}

# Places a new cell into the nearest run of fill that leaves a site free on both sides, and takes out the fill
# under it. The conb_1 needs that site (npc.2), and the other new cells keep it too.
proc new_cell {name kind point} {
  global free_rows row_orient added removed_fill
  if {![info exists free_rows]} {
    index_fill
  }
  set block [ord::get_db_block]
  set master_name [expr {[string match sky130_* $kind] ? $kind : "sky130_fd_sc_hd__$kind"}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![is_approved $master_name]} {
    error "ECO: $master_name is not an approved cell"
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [$master getWidth]
  set origin_x [[$block getCoreArea] xMin]
  lassign $point target_x target_y

  set best ""
  foreach y [array names free_rows] {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach run [free_runs $y] {
      lassign $run start end
      set low [expr {$start + $site_width}]
      set high [expr {$end - $site_width - $width}]
      if {$high < $low} continue
      set x [expr {$target_x - $width / 2}]
      set x [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}]
      set x [expr {max($low, min($high, $x))}]
      set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no fill wide enough for $name ($master_name)"
  }
  lassign $best distance x y

  # Fill under the cell comes out, and what it leaves on either side stays free for the filler.
  set kept {}
  foreach stretch $free_rows($y) {
    lassign $stretch start end fill
    if {$end <= $x || $start >= $x + $width} {
      lappend kept $stretch
      continue
    }
    if {$fill ne ""} {
      set inst [$block findInst $fill]
      if {![string match ECO_FILL_* $fill]} {
        lappend removed_fill [list $fill [[$inst getMaster] getName] $start $y]
      }
      odb::dbInst_destroy $inst
    }
    if {$start < $x} {
      lappend kept [list $start $x ""]
    }
    if {$end > $x + $width} {
      lappend kept [list [expr {$x + $width}] $end ""]
    }
  }
  set free_rows($y) [lsort -integer -index 0 $kept]

  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set added $name [list $master_name $x $y]
  return $inst
}

# The start cells are locked while the placer legalises, so only new cells could move, and go back to PLACED
# after it. Fill then closes the gaps that the new cells left, under a prefix of the round's own.
proc legalise_new_cells {fill_prefix} {
  global added tie_cell filler_cells free_rows
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $fill_prefix $filler_cells
  check_placement -verbose
  if {[moved_new_cells]} {
    error "ECO: the legaliser moved new cells, which were placed on free sites"
  }
  unset free_rows
}

# Net and gate pin of each violation in a check_antennas report
proc antenna_violations {report} {
  set violations {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact $violations [list $net $pin]] < 0} {
      lappend violations [list $net $pin]
    }
  }
  close $handle
  if {[llength $violations] == 0} {
    error "ECO: no violation read from $report"
  }
  return $violations
}

# New cells that the legaliser moved, which should be none
proc moved_new_cells {} {
  global added
  set moved 0
  dict for {name place} $added {
    lassign $place master x y
    lassign [[[ord::get_db_block] findInst $name] getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      puts "ECO: $name moved from $x $y to $now_x $now_y"
      dict set added $name [list $master $now_x $now_y]
      incr moved
    }
  }
  return $moved
}

proc write_list {path header rows} {
  set handle [open $path w]
  puts $handle $header
  foreach row $rows {
    puts $handle [join $row " "]
  }
  close $handle
}

# Cells added, fill taken out and put back, connections and the nets to route again
proc write_edit_reports {rerouted} {
  global build reports added removed_fill edits
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  dict for {name place} $added {
    lassign $place master x y
    lappend rows [list $name $master [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  }
  write_list $reports/eco_cells_added.txt "# instance master x_um y_um" $rows
  set rows [lmap fill $removed_fill {
    lassign $fill name master x y
    list $name $master [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]
  }]
  write_list $reports/eco_fill_removed.txt "# instance master x_um y_um" $rows
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend rows [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
  write_list $reports/eco_fill_added.txt "# instance master x_um y_um" $rows
  write_list $reports/eco_connections.txt "# instance pin old_net new_net" $edits
  set handle [open $build/eco_changed_nets.txt w]
  puts $handle [join [lsort [dict keys $rerouted]] \n]
  close $handle
  puts "ECO: [dict size $added] cells added, [llength $removed_fill] fill cells taken out,\
    [llength $rows] put back, [llength $edits] connections, [dict size $rerouted] nets routed again"
}

# Final database, DEF, netlists and slow-corner parasitics, as the base's finish writes them
proc write_final_views {} {
  global build extraction_rules
  save_stage final
  write_def $build/final.def
  write_verilog $build/final.v
  write_verilog -include_pwr_gnd $build/final_power.v
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/final.spef
}
