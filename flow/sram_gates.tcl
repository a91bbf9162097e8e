# SRAM clock gates: keep-out channels and legal places, for global placement and the clock tree stage
# Every SRAM clock pin has a clock gate of its own (cid_clock_gate in the wrapper). The gate stands beside its pin,
# on legal sites outside the keep-out channels, FIRM from global placement on, and the clock tree stage puts the
# gate's own clock buffer beside it, FIRM as well. In the revision 2 freeze run the gates were placed in the tree
# stage and left PLACED, and the two full legalizations at global route moved five of them by up to 2.72 um, one
# 0.20 um into the channel below u_combiner_q.

# Keep-out channels, drawn as the floorplan check draws them: beyond each macro row's outer edge, and between
# neighbouring macros of a row except around the ring channel and the open area
proc macro_box {wrapper} {
  set box [[[ord::get_db_block] findInst $wrapper.u_sram] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set core_area [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core_area xMin] [$core_area yMin] [$core_area xMax] [$core_area yMax]] \
  {ord::dbu_to_microns $value}] core_left core_bottom core_right core_top
set north_macros [lmap {wrapper orientation} $north_row {set wrapper}]
set south_macros [lmap {wrapper orientation above} $south_row {set wrapper}]
set channels {}
foreach wrapper $north_macros {
  lassign [macro_box $wrapper] left bottom right top
  lappend channels [list $left $top $right $core_top]
}
foreach wrapper $south_macros {
  lassign [macro_box $wrapper] left bottom right top
  lappend channels [list $left $core_bottom $right $bottom]
}
foreach row [list $north_macros $south_macros] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {[list $west $east] in [list $ring_channel $open_area]} continue
    lassign [macro_box $west] - west_bottom west_right west_top
    lassign [macro_box $east] east_left east_bottom - east_top
    lappend channels [list $west_right [expr {max($west_bottom, $east_bottom)}] $east_left [expr {min($west_top, $east_top)}]]
  }
}
set halo_boxes {}
foreach wrapper [concat $north_macros $south_macros] {
  lassign [macro_box $wrapper] left bottom right top
  lappend halo_boxes [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] \
    [expr {$top + $macro_halo}]]
}
proc channel_at {x y} {
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $channel
    }
  }
  return ""
}

# Whether a box, in microns, overlaps a keep-out channel
proc box_in_channel {x1 y1 x2 y2} {
  foreach channel $::channels {
    lassign $channel cx1 cy1 cx2 cy2
    if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
      return $channel
    }
  }
  return ""
}

# The gate driving each SRAM clock pin: a flat list of SRAM instance, pin name and gate
proc sram_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk0 clk1} {
      set net [[$inst findITerm $pin_name] getNet]
      set gate ""
      if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
          }
        }
      }
      if {$gate eq ""} {
        error "[$inst getName]/$pin_name is not driven by a clock gate of its own"
      }
      lappend gates $inst $pin_name $gate
    }
  }
  return $gates
}

# The spot for a gate of the given size beside an SRAM pin, in microns: outside the macro's halo on the face the
# pin lies on, or, where that spot lies in a keep-out channel (most port 1 pins face the die edge), the nearest
# spot beyond the channel's ends that is clear of every halo.
proc gate_spot {sram pin_name width height} {
  global macro_halo core_left core_bottom core_right core_top halo_boxes
  lassign [macro_box [regsub {\.u_sram$} [$sram getName] ""]] left bottom right top
  lassign [[$sram findITerm $pin_name] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set faces [list [expr {$y - $bottom}] [expr {$top - $y}] [expr {$x - $left}] [expr {$right - $x}]]
  switch [lindex [lsort -real -indices $faces] 0] {
    0 { set spot [list [expr {$x - $width / 2}] [expr {$bottom - $macro_halo - $height}]] }
    1 { set spot [list [expr {$x - $width / 2}] [expr {$top + $macro_halo}]] }
    2 { set spot [list [expr {$left - $macro_halo - $width}] [expr {$y - $height / 2}]] }
    3 { set spot [list [expr {$right + $macro_halo}] [expr {$y - $height / 2}]] }
  }
  set channel [channel_at {*}$spot]
  if {$channel eq ""} {
    return $spot
  }
  lassign $spot spot_x spot_y
  lassign $channel x1 y1 x2 y2
  set best_spot ""
  foreach candidate [list [list [expr {$x1 - $macro_halo - $width}] $spot_y] [list [expr {$x2 + $macro_halo}] $spot_y] \
      [list $spot_x [expr {$y1 - $macro_halo - $height}]] [list $spot_x [expr {$y2 + $macro_halo}]]] {
    lassign $candidate cx cy
    if {$cx < $core_left || $cy < $core_bottom || $cx + $width > $core_right || $cy + $height > $core_top} continue
    if {[channel_at $cx $cy] ne ""} continue
    set clear 1
    foreach halo $halo_boxes {
      lassign $halo hx1 hy1 hx2 hy2
      if {$cx < $hx2 && $cx + $width > $hx1 && $cy < $hy2 && $cy + $height > $hy1} {
        set clear 0
      }
    }
    if {!$clear} continue
    set distance [expr {abs($cx - $spot_x) + abs($cy - $spot_y)}]
    if {$best_spot eq "" || $distance < [lindex $best_spot 0]} {
      set best_spot [list $distance $cx $cy]
    }
  }
  if {$best_spot eq ""} {
    error "no place outside the keep-out channels for the clock gate of [$sram getName]/$pin_name"
  }
  return [lrange $best_spot 1 2]
}

# Spans of the fixed cells in each row (taps, write pin buffers, synchronizer stages, gates placed before), by the
# row's lower edge in database units
proc fixed_spans {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      dict lappend spans [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  return $spans
}

# Legal sites in one row, nearest to a spot in microns, for a run of cells side by side with room for
# reserve_width more database units after them: the whole run's box outside the channels and clear of the fixed
# cells. The cells become FIRM there.
proc place_firm {cells spot_x spot_y {reserve_width 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set spans [fixed_spans]
  set width $reserve_width
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set height [[[lindex $cells 0] getMaster] getHeight]
  set spot_x [expr {round($spot_x * $dbu)}]
  set spot_y [expr {round($spot_y * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [expr {abs([[$row getBBox] yMin] - $spot_y)}] $row]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    if {$best ne "" && $row_distance >= [lindex $best 0]} break
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set taken [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    set start [expr {[$row_box xMin] + (($spot_x - [$row_box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set clear 1
        foreach span $taken {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        if {[box_in_channel {*}[lmap value [list $x $y [expr {$x + $width}] [expr {$y + $height}]] \
            {ord::dbu_to_microns $value}]] ne ""} continue
        set found $x
        break
      }
      if {$found ne ""} {
        set distance [expr {abs($found - $spot_x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $found $y $row]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free legal sites outside the keep-out channels for [lmap inst $cells {$inst getName}]"
  }
  lassign $best distance x y row
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Whether a placed cell's box overlaps a keep-out channel; returns the box in microns if so
proc cell_in_channel {inst} {
  set box [$inst getBBox]
  set box_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  if {[box_in_channel {*}$box_um] ne ""} {
    return $box_um
  }
  return ""
}
