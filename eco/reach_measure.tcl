# Slew and load at ss on every net driven by the commonest drive-1 gates, on a sign-off extraction
source [file join [file dirname [info script]] .. flow config.tcl]
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set_thread_count $::env(THREADS)

foreach name {REACH_MEASURE_DB REACH_MEASURE_SPEF} {
  if {![file isfile $::env($name)]} {
    error "reach measure: no file '$::env($name)' ($name)"
  }
}

# Timing on the extraction
# The SRAM views come from the build folder that holds the database, as in the flow.
read_db $::env(REACH_MEASURE_DB)
read_liberty $slow_liberty
set macro_dir [file join [file dirname $::env(REACH_MEASURE_DB)] macros]
foreach master $sram_masters {
  read_liberty $macro_dir/$master.lib
}
read_spef $::env(REACH_MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/cid_top.func.sdc
set_cmd_units -capacitance fF

set kinds {nand2_1 a21oi_1 nor2_1 o21ai_1 a22oi_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Nets to check
foreach name [split [string trim $::env(REACH_CHECK_NETS)]] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reach measure: no net $name in $::env(REACH_MEASURE_DB)"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regsub {^sky130_fd_sc_hd__} [[[$iterm getInst] getMaster] getName] {} driver
    }
  }
  if {$driver ni $kinds} {
    error "reach measure: net $name is driven by '$driver', not by one of $kinds"
  }
}

# Per net
# A gate output without loads has no route and no extraction, so it is left out.
set out [open $::env(REACH_MEASURE_OUT) w]
puts $out "net master driver fanout pin_ff in_slew out_slew worst_slew far_um"
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(\w+)$} $master -> kind] || $kind ni $kinds} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lassign [centre $inst] driver_x driver_y

  set far 0.0
  set fanout 0
  set pin_cap 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists capacitance($key)]} {
      set lib_pin [get_lib_pins -quiet sky130_fd_sc_hd__ss_100C_1v60/$key]
      set capacitance($key) [expr {[llength $lib_pin] ? [get_property $lib_pin capacitance] : 0.0}]
    }
    set pin_cap [expr {$pin_cap + $capacitance($key)}]
    lassign [centre [$iterm getInst]] load_x load_y
    set far [expr {max($far, (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu)}]
  }
  if {!$fanout} continue

  set driver_pin [sta::find_pin "[$inst getName]/Y"]
  set out_slew [worst_slew $driver_pin]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin]] {
    set worst [expr {max($worst, [worst_slew $pin])}]
  }
  set in_slew 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_slew [expr {max($in_slew, [worst_slew [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]])}]
    }
  }
  puts $out [format "%s %s %s %d %.3f %.4f %.4f %.4f %.1f" [$net getName] $kind [$inst getName] $fanout \
    $pin_cap $in_slew $out_slew $worst $far]
  incr count
}
close $out
if {!$count} {
  error "reach measure: no nets driven by $kinds in $::env(REACH_MEASURE_DB)"
}
puts "reach measure: $count nets in $::env(REACH_MEASURE_OUT)"
