# Holds the placed block and the flow settings to the floorplan and scan targets
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set settings [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project_dir/flow/config.tcl"}]
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/8_detail_place.odb"}]
source $settings

# Targets
set target_utilization 0.46
set target_aspect 1.6
set target_margin 10.0
set target_north {u_sample0 MX u_partial0 R0 u_code R0 u_combiner_i R0}
set target_south {u_sample1 R0 u_sample0 u_partial1 MX u_partial0 u_combiner_q MX u_combiner_i}
set target_channel_between 60.0
set target_channel_edge 20.0
set target_channel_write_edge 40.0
set target_channel_write_west 60.0
set target_pass_through_reach 150.0
set target_write_pin_reach 12.0
set target_west {smp_valid smp_ready smp_data pt_in}
set target_east {evt_valid evt_ready evt_data pt_out}
set target_top_signal_layer met4
set target_top_supply_layer met5

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc base_name {name} { return [regsub {\\?\[\d+\\?\]$} $name ""] }

# Flow settings
verdict [expr {$utilization == $target_utilization}] "setting utilization $utilization is the target $target_utilization"
verdict [expr {$die_aspect == $target_aspect}] "setting die_aspect $die_aspect is the target $target_aspect"
verdict [expr {$core_margin == $target_margin}] "setting core_margin $core_margin is the target $target_margin"
verdict [expr {$top_signal_layer eq $target_top_signal_layer && [string match *-$target_top_signal_layer $signal_layers] &&
  [string match *-$target_top_signal_layer $clock_layers]}] "signal and clock layers $signal_layers, $clock_layers end on $target_top_signal_layer"
verdict [expr {$top_supply_layer eq $target_top_supply_layer}] "supply layer setting $top_supply_layer is $target_top_supply_layer"
verdict [expr {[lrange $north_row 0 end] eq $target_north}] "setting north_row is the plan's"
verdict [expr {[lrange $south_row 0 end] eq $target_south}] "setting south_row is the plan's"
verdict [expr {$channel_between >= $target_channel_between && $channel_edge >= $target_channel_edge &&
  $channel_write_edge >= $target_channel_write_edge && $channel_write_west >= $target_channel_write_west}] "channel settings meet the plan's widths"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $target_aspect) <= 0.005 * $target_aspect}] [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
  # The margin rounds up to whole sites and rows, so it may exceed the target by one row height.
  if {$margin < $target_margin || $margin > $target_margin + 2.72} {
    set margin_ok 0
  }
}
verdict $margin_ok "core margins $margins um"

# Starting utilization, from the synthesized netlist and the macros over the core
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set cell_area 0.0
set macro_area 0.0
foreach {- master} [regexp -all -inline -line {^\s*(sky130_\w+)\s+\S+\s*\(} $text] {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    verdict 0 "netlist master $master is in the database"
    continue
  }
  set area [expr {[microns [$found getWidth]] * [microns [$found getHeight]]}]
  if {[$found isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($measured - $target_utilization) <= 0.01}] [format "starting utilization %.2f%% = (cells %.0f + macros %.0f um2) / core %.0f um2" \
  [expr {100 * $measured}] $cell_area $macro_area $core_area]

# Macro rows and orientations
proc sram_box {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_sram]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient] [$inst getPlacementStatus]]
}
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]
set previous {}
foreach {wrapper orientation} $target_north {
  lassign [sram_box $wrapper] left bottom right top orient status
  if {$left eq ""} {
    verdict 0 "$wrapper.u_sram exists"
    continue
  }
  set edge [expr {$wrapper in {u_sample0 u_sample1} ? $target_channel_write_edge : $target_channel_edge}]
  verdict [expr {$orient eq $orientation && $bottom > $middle && $status in {FIRM LOCKED}}] "$wrapper.u_sram in the north row, $orient, $status"
  verdict [expr {$core_top - $top >= $edge && $core_top - $top <= $edge + 2 * 2.72}] [format "$wrapper.u_sram channel to the core's north edge %.2f um" [expr {$core_top - $top}]]
  if {$previous ne ""} {
    lassign [sram_box $previous] - - previous_right
    verdict [expr {$left - $previous_right >= $target_channel_between}] [format "channel %.2f um between $previous and $wrapper" [expr {$left - $previous_right}]]
  }
  set previous $wrapper
}
lassign [sram_box u_sample0] left
verdict [expr {$left - $core_left >= $target_channel_write_west}] [format "u_sample0 west channel %.2f um" [expr {$left - $core_left}]]
lassign [sram_box [lindex $target_north end-1]] - - right
verdict [expr {$core_right - $right >= $target_channel_edge}] [format "east channel %.2f um" [expr {$core_right - $right}]]
foreach {wrapper orientation above} $target_south {
  lassign [sram_box $wrapper] left bottom right top orient status
  if {$left eq ""} {
    verdict 0 "$wrapper.u_sram exists"
    continue
  }
  set edge [expr {$wrapper in {u_sample0 u_sample1} ? $target_channel_write_edge : $target_channel_edge}]
  lassign [sram_box $above] above_left
  verdict [expr {$orient eq $orientation && $top < $middle && $left == $above_left && $status in {FIRM LOCKED}}] "$wrapper.u_sram in the south row below $above, $orient, $status"
  verdict [expr {$bottom - $core_bottom >= $edge && $bottom - $core_bottom <= $edge + 2 * 2.72}] [format "$wrapper.u_sram channel to the core's south edge %.2f um" [expr {$bottom - $core_bottom}]]
}
lassign [sram_box u_sample1] - - sample_right
lassign [sram_box u_partial1] partial_left
verdict [expr {$partial_left - $sample_right >= $target_channel_between}] [format "channel %.2f um between u_sample1 and u_partial1" [expr {$partial_left - $sample_right}]]

# Keep-out channels
# Only taps, tie cells and repair buffers may stand in the channels between the macros and the core edge. A
# sample memory's edge channel may also hold a buffer of its own for each write pin, beside that pin.
set channels {}
set write_channels {}
foreach {wrapper orientation} $target_north {
  lassign [sram_box $wrapper] left bottom right top
  lappend channels [list $left $top $right $core_top]
  if {$wrapper in $sample_memories} {
    dict set write_channels $wrapper [list $left $top $right $core_top]
  }
}
foreach {wrapper orientation above} $target_south {
  lassign [sram_box $wrapper] left bottom right top
  lappend channels [list $left $core_bottom $right $bottom]
  if {$wrapper in $sample_memories} {
    dict set write_channels $wrapper [list $left $core_bottom $right $bottom]
  }
}
foreach {west east} {u_sample0 u_partial0 u_code u_combiner_i u_sample1 u_partial1} {
  lassign [sram_box $west] - bottom right top
  lassign [sram_box $east] left east_bottom - east_top
  lappend channels [list $right [expr {max($bottom, $east_bottom)}] $left [expr {min($top, $east_top)}]]
}
# A cell intrudes when any part of its box overlaps a channel, wherever its origin lies.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tap\w*|fill|decap|conb|buf|clkbuf|inv|clkinv|diode)_} [$master getName]]} continue
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "[llength $intruders] logic cells in the macro channels [lrange $intruders 0 4]"

# A write pin buffer drives one write pin of a sample memory, stands in that memory's edge channel and has its
# output within reach of the pin.
proc write_pin_load {buffer} {
  global sample_memories write_pins
  set output [$buffer findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set load [lindex $loads 0]
  set wrapper [regsub {\.u_sram$} [[$load getInst] getName] ""]
  if {$wrapper ni $sample_memories || [regsub {\[\d+\]$} [[$load getMTerm] getName] ""] ni $write_pins} {
    return {}
  }
  return [list $wrapper $load]
}
set pin_buffers 0
set astray {}
foreach inst [$block getInsts] {
  if {![string match ${write_pin_buffer_prefix}_* [$inst getName]]} continue
  incr pin_buffers
  lassign [write_pin_load $inst] wrapper load
  if {![regexp {__buf_\d+$} [[$inst getMaster] getName]] || $wrapper eq ""} {
    lappend astray [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  lassign [dict get $write_channels $wrapper] x1 y1 x2 y2
  set pin_box [$load getBBox]
  set output_box [[$inst findITerm X] getBBox]
  set reach [microns [expr {abs([$pin_box xMin] + [$pin_box xMax] - [$output_box xMin] - [$output_box xMax]) / 2 +
    abs([$pin_box yMin] + [$pin_box yMax] - [$output_box yMin] - [$output_box yMax]) / 2}]]
  if {[microns $x] < $x1 || [microns $x] >= $x2 || [microns $y] < $y1 || [microns $y] >= $y2 || $reach > $target_write_pin_reach} {
    lappend astray [$inst getName]
  }
}
verdict [expr {[llength $astray] == 0}] "[expr {$pin_buffers - [llength $astray]}] write pin buffers within\
  $target_write_pin_reach um of their pins in the sample memories' edge channels, [llength $astray] not [lrange $astray 0 4]"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set high_pins {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [base_name $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set side [pin_side $bterm]
  set expected [expr {$base in $target_west ? "west" : $base in $target_east ? "east" : "north"}]
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $target_top_signal_layer] getRoutingLevel]} {
        lappend high_pins $name
      }
    }
  }
  if {$base in {pt_in pt_out}} {
    regexp {(\d+)\\?\]$} $name -> bit
    dict lappend heights $bit [[[lindex [$bterm getBPins] 0] getBBox] yMin]
  }
}
verdict [expr {[llength $misplaced] == 0}] "signal pins on their edges [lrange $misplaced 0 9]"
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $target_top_signal_layer [lrange $high_pins 0 4]"
set unmatched 0
dict for {bit ys} $heights {
  if {[llength $ys] != 2 || [lindex $ys 0] != [lindex $ys 1]} {
    incr unmatched
  }
}
verdict [expr {[dict size $heights] == 144 && $unmatched == 0}] "pt_in and pt_out pins at matching heights ($unmatched of [dict size $heights] differ)"

# Routing layers
set high_wires {}
set top_level [[$tech findLayer $target_top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high_wires] == 0}] "no signal wire above $target_top_signal_layer [lrange $high_wires 0 4]"
set supply_pin_layers {}
foreach net [list $power_net $ground_net] {
  set found [$block findNet $net]
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict [expr {$supply_pin_layers eq $target_top_supply_layer}] "supply pins on $supply_pin_layers"
set top_special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $target_top_supply_layer} {
        lappend top_special [$net getName]
        break
      }
    }
  }
}
verdict [expr {[lsort -unique $top_special] eq [lsort [list $power_net $ground_net]]}] "$target_top_supply_layer carries only [lsort -unique $top_special]"

# Scan flops
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The port that drives a net through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}
set plain {}
set scan_flops {}
set wrong_enable {}
set kept_stages {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdf\w+_\d+$} $master]} {
    lappend scan_flops $inst
    if {[clock_root [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend wrong_enable [$inst getName]
    }
  } elseif {[regexp {__df\w+_\d+$} $master]} {
    lappend plain $inst
  }
}
foreach inst $plain {
  set name [$inst getName]
  if {[string match $synchronizer_first_stage $name]} {
    lappend kept_stages $name
    continue
  }
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match $synchronizer_first_stage [$source getName]]} {
    lappend kept_stages $name
  } else {
    lappend unscanned $name
  }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $unscanned] == 0}] "[llength $scan_flops] scan flops, [llength $unscanned] plain flops outside the synchronizers [lrange $unscanned 0 4]"
verdict [expr {[llength $wrong_enable] == 0}] "scan_en on every scan flop's SCE ([llength $wrong_enable] differ)"
verdict [expr {[llength $kept_stages] >= 2 && [llength $kept_stages] % 2 == 0}] "[llength $kept_stages] synchronizer flops outside the chains"

# Synchronizers
# The first stage drives the second stage's D and nothing else, with no buffer or delay cell between them.
set joined 0
set broken {}
foreach inst $plain {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [[$load getMTerm] getName] eq "D" && [regexp {__df\w+_\d+$} [[[$load getInst] getMaster] getName]]} {
    incr joined
  } else {
    lappend broken [$inst getName]
  }
}
verdict [expr {$joined > 0 && [llength $broken] == 0}] "$joined synchronizers with nothing between their stages, [llength $broken] with cells between [lrange $broken 0 4]"

# The chains themselves are traced by the scan chain check.

# Pass-through stages
proc flop_behind_port {name direction} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
        set found [$iterm getInst]
      }
    }
    if {$found eq ""} {
      return NULL
    }
    if {[regexp {__s?df} [[$found getMaster] getName]]} {
      return $found
    }
    set net [[$found findITerm [expr {$direction eq "in" ? "X" : "A"}]] getNet]
  }
  return NULL
}
set far_first 0
set far_second 0
set die_right [microns [$die xMax]]
for {set bit 0} {$bit < 144} {incr bit} {
  set first [flop_behind_port "pt_in\[$bit\]" in]
  set second [flop_behind_port "pt_out\[$bit\]" out]
  if {$first eq "NULL" || [microns [[$first getBBox] xMax]] > $target_pass_through_reach} {
    incr far_first
  }
  if {$second eq "NULL" || $die_right - [microns [[$second getBBox] xMin]] > $target_pass_through_reach} {
    incr far_second
  }
}
verdict [expr {$far_first == 0}] "pass-through stage 1 within $target_pass_through_reach um of the west edge ($far_first of 144 beyond)"
verdict [expr {$far_second == 0}] "pass-through stage 2 within $target_pass_through_reach um of the east edge ($far_second of 144 beyond)"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
