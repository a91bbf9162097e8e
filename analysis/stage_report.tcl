# Cells, slack and routing overflow of one stage database
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE_DB)
set output $::env(STAGE_REPORT)
if {![regexp {^(\d+)_\w+$} $stage -> number] || $number < 5 || $number > 10} {
  error "STAGE_DB $stage: expected a stage from 5_scan to 10_global_route"
}
if {![file exists $build/$stage.odb]} {
  error "no database $build/$stage.odb"
}
set database [file normalize $build/$stage.odb]
set lines [list "$database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC" ""]

# Overflow from the global route's log
# The log is read before the database so that a bad log fails at once. Every congestion report must end in its
# Total line, and the first one is the route before the stage's repairs.
if {$number == 10} {
  set log $::env(STAGE_LOG)
  set handle [open $log]
  set log_lines [split [read $handle] \n]
  close $handle
  set congestion {}
  set open_report 0
  foreach line $log_lines {
    if {[string match {\[INFO GRT-0096\] Final congestion report:*} $line]} {
      if {$open_report} break
      set open_report 1
    } elseif {$open_report && [regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> \
        resource demand usage horizontal vertical total]} {
      lappend congestion [list $usage $horizontal $vertical $total]
      set open_report 0
    } elseif {$open_report && [string match {\[*} $line]} {
      break
    }
  }
  if {$open_report || [llength $congestion] == 0} {
    error "$log: a GRT-0096 congestion report without its Total line, or none at all"
  }
  if {![regexp -line {^\[INFO GRT-0018\] Total wirelength: (\d+) um$} [join $log_lines \n] -> wirelength]} {
    error "$log: no GRT-0018 wirelength line"
  }
  lassign [lindex $congestion 0] usage horizontal vertical total
  lappend lines "Global route ([file tail $log], first of [llength $congestion] congestion reports)"
  lappend lines [format "  %-28s %d / %d / %d" "overflow H / V / total" $horizontal $vertical $total]
  lappend lines [format "  %-28s %s%%" "usage" $usage]
  lappend lines [format "  %-28s %d um" "wirelength" $wirelength]
  lappend lines ""
}

# Database and timing views as the stage opens them
set ::clock_tree_built [expr {$number >= 9}]
open_stage $stage [expr {$number >= 9 ? "corners" : "slow"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$number == 10} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} elseif {$number >= 6} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none (cells unplaced)"
}
# The SDC picks its port reference register on the timing it finds, so it is read again on the estimate.
if {$number >= 9} {
  read_constraints $func_sdc
}

# Cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {logic flops {clock gates} buffers {of which delay} inverters ties total diodes spare taps fill macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set extra {}
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name eq $tap_cell} {
    set kind taps
  } elseif {$name in $filler_cells} {
    set kind fill
  } elseif {$name eq $diode_cell} {
    set kind diodes
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    set kind spare
  } elseif {![regsub {^sky130_fd_sc_hd__} $name {} base]} {
    error "[$inst getName]: master $name is not a sky130_fd_sc_hd cell"
  } elseif {[regexp {^s?dlclkp_} $base]} {
    set kind {clock gates}
  } elseif {[regexp {^(s?e?df|dl[xr])\w*_\d+$} $base]} {
    set kind flops
  } elseif {[regexp {^(dlygate|dlymetal|clkdlybuf)\w*_\d+$} $base]} {
    set kind buffers
    set extra [list {of which delay}]
  } elseif {[regexp {^(buf|bufbuf|clkbuf)_\d+$} $base]} {
    set kind buffers
  } elseif {[regexp {^(inv|clkinv|clkinvlp|bufinv)_\d+$} $base]} {
    set kind inverters
  } elseif {$name eq [lindex $tie_cell 0]} {
    set kind ties
  } else {
    set kind logic
  }
  foreach counted [concat [list $kind] $extra] {
    incr count($counted)
    set area($counted) [expr {$area($counted) + $cell_area}]
  }
  if {$kind in {logic flops {clock gates} buffers inverters ties}} {
    incr count(total)
    set area(total) [expr {$area(total) + $cell_area}]
  }
}
if {$count(total) == 0} {
  error "$stage holds no standard cells"
}
lappend lines [format "%-30s %8s %14s" "Cells" count "area um2"]
foreach kind $kinds {
  set label [expr {$kind eq "total" ? "total, without the rows below" : $kind}]
  set indent [expr {$kind eq "of which delay" ? "    " : "  "}]
  lappend lines [format "%s%-28s %8d %14.1f" $indent $label $count($kind) $area($kind)]
}
lappend lines ""

# Slack figures of one view
# Before the clock tree the stages read the slow Liberty alone, as the only corner, which has no name.
proc corner_option {corner} {
  return [expr {$::number >= 9 ? [list -corner $corner] : {}}]
}
proc violation_count {check corner} {
  set paths [find_timing_paths -path_delay $check {*}[corner_option $corner] -slack_max 0.0 \
    -group_path_count [sta::endpoint_count] -endpoint_path_count 1]
  set violations 0
  foreach path $paths {
    if {[get_property $path slack] < 0.0} {
      incr violations
    }
  }
  return $violations
}
proc slack_figures {hold_corners} {
  set setup [sta::worst_slack -max {*}[corner_option slow]]
  if {abs($setup) > 1e6} {
    error "no constrained setup path at the slow corner"
  }
  set figures [list [format %.3f $setup] [format %.3f [sta::total_negative_slack -max {*}[corner_option slow]]] \
    [violation_count max slow]]
  foreach corner $hold_corners {
    set hold [sta::worst_slack -min {*}[corner_option $corner]]
    if {abs($hold) > 1e6} {
      error "no constrained hold path at the $corner corner"
    }
    lappend figures [format %.3f $hold] [violation_count min $corner]
  }
  return $figures
}

# Held view first (scan_en at 0, as in the stage's own timing report), then the view that repair_design and
# repair_timing work on: scan_en released and the SRAM clock pins with their extra margins.
set hold_corners [expr {$number >= 9 ? {slow fast} : {slow}}]
set held [slack_figures $hold_corners]
unset_case_analysis [get_ports scan_en]
set_sram_margins
set repair [slack_figures $hold_corners]

lappend lines "Timing (parasitics: $parasitics; clocks [expr {$number >= 9 ? "propagated" : "ideal"}])"
lappend lines [format "  %-28s %14s %14s" "" "repair view" "held view"]
set labels {"setup WNS slow, ns" "setup TNS slow, ns" "setup violations slow"}
foreach corner $hold_corners {
  lappend labels "hold WNS $corner, ns" "hold violations $corner"
}
foreach label $labels repair_figure $repair held_figure $held {
  lappend lines [format "  %-28s %14s %14s" $label $repair_figure $held_figure]
}

set handle [open $output.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $output.new $output
puts [join $lines \n]
