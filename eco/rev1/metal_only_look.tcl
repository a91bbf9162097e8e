# Existing cells near the core_ack_rdata[2] and [8] flops that a metal-only change could reuse
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $project_dir/flow/config.tcl
set_thread_count $::env(THREADS)

# Design and corners
read_db $::env(LOOK_DB)
set corners {slow fast}
if {[info exists ::env(LOOK_CORNER)]} {
  set corners $::env(LOOK_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set liberty [set ${corner}_liberty]
  read_liberty -corner $corner $liberty
  foreach master $sram_masters {
    read_liberty -corner $corner [file dirname $::env(LOOK_DB)]/macros/$master.lib
  }
  regexp {__(\w+)\.lib$} $liberty -> ending
  read_spef -corner $corner $::env(LOOK_SPEF_DIR)/$ending.spef
}

# Constraints
set mode func
if {[info exists ::env(LOOK_MODE)]} {
  set mode $::env(LOOK_MODE)
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/cid_top.$mode.sdc

proc sta_cell {name} {
  get_cells -quiet [string map {[ \\[ ] \\]} $name]
}

# Flops
set block [ord::get_db_block]
set flops {core_ack_rdata[2]_reg core_ack_rdata[8]_reg}
foreach flop $flops {
  set cell [sta_cell $flop]
  if {$cell eq ""} {
    error "no flop $flop in $::env(LOOK_DB)"
  }
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set centre($flop) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set d_net($flop) [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name==D"]]]
}

# Cells within reach
# Distance is Manhattan, from cell centre to flop centre, as a wire would run.
set reach 80.0
set micron [$block getDbUnitsPerMicron]
set near {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [lmap flop $flops {
    lassign $centre($flop) flop_x flop_y
    expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($micron)}
  }]
  if {[tcl::mathfunc::min {*}$distances] <= $reach} {
    dict set near [string map {\\ {}} [$inst getName]] $distances
  }
}

proc loads {net} {
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}
}

# Worst slack through a cell and the cell's delay on that path, or dashes without a timed path
proc through {input output check corner} {
  if {$corner ni $::corners} {
    return {- -}
  }
  set path [lindex [find_timing_paths -through [get_pins $output] -path_delay $check -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return {- -}
  }
  foreach point [get_property $path points] {
    set arrival([get_full_name [get_property $point pin]]) [get_property $point arrival]
  }
  list [get_property $path slack] [expr {$arrival($output) - $arrival($input)}]
}

proc reach_verdict {distances} {
  set within {}
  foreach flop $::flops distance $distances {
    if {$distance <= $::reach} {
      lappend within $flop
    }
  }
  if {[llength $within] == 2} {
    return "usable for both"
  }
  return "usable for one ([lindex $within 0])"
}

set rows {}

# (a) Buffers and delay cells
# Shorting the input net to the output net hangs the output net on the upstream driver. Its extra delay and
# extra slew are both taken as its slow Liberty drive resistance times the output net's capacitance: the
# resistance is a slew slope, so this overstates the delay. The freed input pin and the new strap are left out.
set margin 0.05
set max_slew 0.75
dict for {name distances} $near {
  set cell [sta_cell $name]
  set master [get_property $cell ref_name]
  if {![regexp {__(buf_|dlygate|dlymetal|clkdlybuf)} $master] || [sta::is_clock [get_pins $name/A]]} continue
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/X]]
  lassign [through $name/A $name/X max slow] setup slow_delay
  lassign [through $name/A $name/X min fast] hold fast_delay
  set extra -
  set slew -
  set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
  if {$driver ne "" && "slow" in $corners} {
    set resistance [get_property [$driver liberty_port] drive_resistance]
    set extra [expr {$resistance * [$output_net capacitance [sta::find_scene slow] max] * 1e12}]
    set slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]) + $extra}]
  }
  if {$setup eq "-" && $hold eq "-"} {
    set verdict "not usable: no timed path through it in $mode mode"
  } elseif {$setup ne "-" && $setup + $slow_delay - $extra < $margin} {
    set verdict [format "not usable: setup %.3f + %.3f - %.3f < %.2f" $setup $slow_delay $extra $margin]
  } elseif {$hold ne "-" && $hold - $fast_delay < $margin} {
    set verdict [format "not usable: hold %.3f - %.3f < %.2f" $hold $fast_delay $margin]
  } elseif {$slew ne "-" && $slew > $max_slew} {
    set verdict [format "not usable: upstream slew about %.2f > %.2f" $slew $max_slew]
  } else {
    set verdict [reach_verdict $distances]
  }
  lappend rows [list a $name $master $distances $setup $hold $slow_delay $fast_delay $extra $slew \
    "[get_full_name $input_net] -> [get_full_name $output_net]" $verdict $flops]
}

# (b) Cells with an unused output
dict for {name distances} $near {
  set cell [sta_cell $name]
  if {$cell eq ""} continue
  set unused {}
  set used 0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [loads $net]} {
      incr used
    } else {
      lappend unused [get_full_name $pin]
    }
  }
  if {![llength $unused]} continue
  set verdict [expr {$used ? "not usable: another output is in use" : [reach_verdict $distances]}]
  lappend rows [list b $name [get_property $cell ref_name] $distances - - - - - - "[join $unused {, }] unused" $verdict $flops]
}

# (c) Strong drivers in the D cones
# The cone stops at registers, macros and ports, eight cells deep.
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
foreach flop $flops {
  set index [lsearch -exact $flops $flop]
  set frontier [get_pins -of_objects [sta_cell $flop] -filter "name==D"]
  set seen {}
  for {set depth 1} {$depth <= 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [info exists register($name)] || [get_property $cell is_macro]} continue
      dict set seen $name 1
      lappend next {*}[get_pins -of_objects $cell -filter "direction==input"]
      set master [get_property $cell ref_name]
      if {![regexp {_(\d+)$} $master -> drive] || $drive < 2 || ![dict exists $near $name]} continue
      set distances [dict get $near $name]
      if {[lindex $distances $index] > $reach} continue
      set net [get_nets -of_objects $driver]
      if {[get_full_name $net] eq $d_net($flop)} {
        set verdict "usable for one ($flop): drives the old D term"
      } else {
        set verdict "not usable: a depth $depth term of the cone, not the old D term"
      }
      set role "[get_full_name $net] = [[$driver liberty_port] function], [loads $net] loads"
      lappend rows [list c $name $master $distances - - - - - - $role $verdict [list $flop]]
    }
    set frontier $next
  }
}

# Tables
set handle [open $::env(LOOK_OUT) w]
set layout "%-4s %-26s %-16s %6s %6s %7s %7s %6s %6s %6s %6s  %-50s %s"
foreach flop $flops {
  set index [lsearch -exact $flops $flop]
  puts $handle "$flop, D net $d_net($flop), cells within $reach um ($mode mode, corners $corners)"
  puts $handle [format $layout kind cell master d\[2\] d\[8\] setup hold d_slow d_fast extra slew nets verdict]
  set usable($flop) {}
  foreach row [lsort -index 0 [lsort -real -index [list 3 $index] $rows]] {
    lassign $row kind name master distances setup hold slow_delay fast_delay extra slew nets verdict owners
    if {[lindex $distances $index] > $reach || $flop ni $owners} continue
    set numbers [lmap value [list {*}$distances $setup $hold $slow_delay $fast_delay $extra $slew] {
      expr {$value eq "-" ? "-" : [format %.3f $value]}
    }]
    puts $handle [format $layout $kind $name [string range $master 16 end] {*}$numbers $nets $verdict]
    if {[string match usable* $verdict]} {
      lappend usable($flop) [list $kind $name [lindex $distances $index]]
    }
  }
  puts $handle ""
}

# Conclusion
set summary [lmap flop $flops {
  set counts [lmap kind {a b c} {format "%s %d" $kind [llength [lsearch -all -index 0 $usable($flop) $kind]]}]
  set text "$flop [llength $usable($flop)] ([join $counts {, }]"
  if {[llength $usable($flop)]} {
    lassign [lindex [lsort -real -index 2 $usable($flop)] 0] kind name distance
    append text [format "; nearest %s at %.0f um" $name $distance]
  }
  string cat $text ")"
}]
set conclusion "Conclusion: cells within $reach um that a metal-only change could reuse: [join $summary {, }]."
puts $handle $conclusion
close $handle
puts $conclusion
