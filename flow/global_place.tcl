# Global placement, timing and routability driven, and the pass-through stages at the corridor's ends
source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pass-through stages
# Stage 1 flops take pt_in and stage 2 flops drive pt_out, perhaps through buffers. The placer would leave them
# anywhere along the wire between the pins and honours no region here, so after placement we put each flop beside
# its pin. Until then their nets are held, so that timing-driven placement buffers none of them.
# Ports are buses, so a port bit's database name is written as in the RTL, e.g. scan_in[3].
proc database_name {name} {
  return $name
}
proc flop_behind {net direction} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "no flop behind net [$net getName]"
    }
    set master [[$next getMaster] getName]
    if {[regexp {__s?df\w+_\d+$} $master]} {
      return $next
    }
    if {![regexp {__(buf|clkbuf)_\d+$} $master]} {
      error "[$next getName] ($master) stands between a pass-through port and its flop"
    }
    set net [[$next findITerm [expr {$direction eq "in" ? "X" : "A"}]] getNet]
  }
}
set stages {}
set held {}
foreach {port direction} {pt_in in pt_out out} {
  for {set bit 0} {[set bterm [$block findBTerm [database_name "$port\[$bit\]"]]] ne "NULL"} {incr bit} {
    set flop [flop_behind [$bterm getNet] $direction]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend stages $direction $bit $flop [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$flop getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D Q}} {
        lappend held [$iterm getNet]
      }
    }
  }
}
foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}

set_routing_layers -signal $signal_layers -clock $clock_layers
# Timing-driven placement takes several times as long, so CI may turn it off with PLACE_TIMING_DRIVEN=0.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN) ne ""} {
  set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$timing_option -routability_driven -pad_left 1 -pad_right 1

# Two pins share each row, so the even bits stand nearer the edge and the odd bits beside them.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {direction bit flop pin_y} $stages {
  set row [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  set width [[$flop getMaster] getWidth]
  set step [expr {($bit % 2) * ($width + round(2 * $dbu))}]
  if {$direction eq "in"} {
    set x [expr {[$core xMin] + round($pass_through_inset * $dbu) + $step}]
  } else {
    set x [expr {[$core xMax] - round($pass_through_inset * $dbu) - $step - $width}]
  }
  $flop setLocation $x $row
  $flop setPlacementStatus PLACED
}
foreach net [lsort -unique $held] {
  $net setDoNotTouch 0
}
puts "pass-through: [expr {[llength $stages] / 4}] flops beside their pins"
connect_supplies

check_macros
estimate_parasitics -placement
check_constraints global_place
report_stage_timing global_place
save_stage 6_global_place
