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

# Port budgets at placement
# The sample, event and ring ports are judged at placement against a margin of their own (the port path check),
# because the tree's latency and the routed wires still come. Timing-driven placement weights only the worst
# paths, and in the revision 2 freeze run it weighted the internal paths (-1.22 ns at detailed placement) over
# the sample input paths (+0.72 ns, under the margin): count_short_reg stood 800 um east of the sequencer logic
# that feeds it, beside the counters that it feeds. The placer reads the SDC with those groups' budgets
# shortened by the margin, so that their paths count as the internal ones do.
set placement_sdc $build/global_place_ports.sdc
set listing [open $func_sdc]
set lines {}
set shortened 0
foreach line [split [read $listing] \n] {
  if {[regexp {^(set_(?:input|output)_delay .* -max )([0-9.]+)( \[get_ports \{?(?:smp_|evt_|ring_).*)$} $line -> head value tail]} {
    set line "$head[expr {$value + $placement_port_margin}]$tail"
    incr shortened
  }
  lappend lines $line
}
close $listing
if {$shortened != 6} {
  error "the placement SDC shortened $shortened port budgets, not the 6 of the sample, event and ring groups"
}
set listing [open $placement_sdc w]
puts $listing [join $lines \n]
close $listing
read_constraints $placement_sdc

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

# Input capture registers beside their logic
# A register that captures a judged input path within capture_slack of its margin and stands more than
# capture_reach um from the driver of its D input moves onto that driver; legalization puts it beside. Its output
# wire grows instead, on a path that starts at the register and has the whole period. The allowance covers the
# placer's estimate, which read count_short_reg's path 0.2 ns better here than after detailed placement in a
# trial.
estimate_parasitics -placement
set judged_inputs [get_ports {smp_valid smp_data* evt_ready ring_in_valid ring_in_data*}]
set captures 0
foreach path [find_timing_paths -path_delay max -from $judged_inputs -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $capture_slack] {
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$pin eq "NULL"} continue
  set flop [$pin getInst]
  if {![regexp {__s?df\w+_\d+$} [[$flop getMaster] getName]]} continue
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$flop getLocation] flop_x flop_y
  lassign [$driver getLocation] driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($flop_x - $driver_x) + abs($flop_y - $driver_y)}]]
  if {$distance <= $capture_reach} continue
  $flop setLocation $driver_x $driver_y
  incr captures
  puts [format "capture register %s: %+.3f ns against the margin, moved %.0f um onto %s" [$flop getName] \
    [get_property $path slack] $distance [$driver getName]]
}
puts "input capture registers moved beside their logic: $captures"
read_constraints $func_sdc

# SRAM clock gates beside their pins, FIRM from here on, with room east of each for the clock buffer that the
# clock tree stage adds (flow/sram_gates.tcl)
source [file join [file dirname [info script]] sram_gates.tcl]
set clock_buffer_width [[[ord::get_db] findMaster $clock_root_buffer] getWidth]
set gates 0
foreach {sram pin_name gate} [sram_clock_gates] {
  set master [$gate getMaster]
  set spot [gate_spot $sram $pin_name [ord::dbu_to_microns [expr {[$master getWidth] + $clock_buffer_width}]] \
    [ord::dbu_to_microns [$master getHeight]]]
  place_firm [list $gate] {*}$spot $clock_buffer_width
  incr gates
}
puts "SRAM clock gates: $gates FIRM beside their pins, outside the channels"
connect_supplies

check_macros
estimate_parasitics -placement
check_constraints global_place
report_stage_timing global_place
save_stage 6_global_place
