# Port buffers, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]
open_stage 7_scan_chains

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every port that switches gets a buffer beside its pin. scan_en is held by case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Tie cells
# Synthesis leaves one tie cell for each value, wired across the core, so every tied pin gets its own beside it.
repair_tie_fanout -separation 1 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 1 [lindex $tie_cell 0]/[lindex $tie_cell 2]

# Sample memory write pins
# The write pins face the die edge and their drivers stand in the band on the far side of the macro. Every pin
# that logic drives gets its own buffer in the edge channel, so that the pin's wire is a few microns and the long
# stretch lies on the buffer's input, where repair can reach it. Tied pins need none.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_width [[[ord::get_db] findMaster $write_pin_buffer] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set write_pin_buffers {}
foreach wrapper $sample_memories {
  set sram [$block findInst $wrapper.u_sram]
  set box [$sram getBBox]
  set north [expr {[$core yMax] - [$box yMax] < [$box yMin] - [$core yMin]}]
  set channel_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {($north && [$row_box yMin] >= [$box yMax]) || (!$north && [$row_box yMax] <= [$box yMin])} {
      lappend channel_rows $row_box
    }
  }
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[regsub {\[\d+\]$} $pin ""] ni $write_pins || $net eq "NULL"} continue
    set pin_box [$iterm getBBox]
    if {($north && [$pin_box yMax] < [$box yMax]) || (!$north && [$pin_box yMin] > [$box yMin])} continue
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || [$driver getName] eq [lindex $tie_cell 0]} continue

    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach row_box $channel_rows {
      if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} continue
      set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$row_box xMin] [$row_box yMin]]
      }
    }
    lassign $best - row_x row_y
    set x [expr {$row_x + (($pin_x - $buffer_width / 2 - $row_x) / $site_width) * $site_width}]
    set name ${write_pin_buffer_prefix}_${wrapper}_[regsub -all {[][]} $pin _]
    set name [string trimright $name _]
    insert_buffer -buffer_cell $write_pin_buffer -load_pins [get_pins $wrapper.u_sram/$pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]] -buffer_name $name -net_name ${name}_net

    # insert_buffer appends a number to the names it is given, so we rename the buffer and its net.
    set pin_net [$iterm getNet]
    foreach other [$pin_net getITerms] {
      if {[$other isOutputSignal]} {
        [$other getInst] rename $name
      }
    }
    $pin_net rename ${name}_net
    lappend write_pin_buffers $name $wrapper.u_sram/$pin
  }
}

# The buffers are held against removal by later timing repair. global_connect skips held instances, so their
# supplies are connected first.
connect_supplies
set_dont_touch [get_cells [dict keys $write_pin_buffers]]
puts "write pins: [dict size $write_pin_buffers] buffers in the sample memories' edge channels"

# Synchronizers
# Timing-driven placement buffers the wire between the two stages when they land apart. We take such buffers
# out, stand the second stage on the sites beside the first and hold the wire, so that neither repair nor hold
# fixing puts anything between them and no later legalization moves them.
proc flop_after {net} {
  set chain {}
  for {set depth 0} {$depth < 10} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "[$net getName] has [llength $loads] loads, not one second stage"
    }
    set load [lindex $loads 0]
    set master [[$load getMaster] getName]
    if {[regexp {__df\w+_\d+$} $master]} {
      return [list $load $chain]
    }
    if {![regexp {__(buf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s)_\d+$} $master]} {
      error "[$load getName] ($master) stands between synchronizer stages"
    }
    lappend chain $load
    set net [[$load findITerm X] getNet]
  }
}

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set inst_box [$inst getBBox]
    dict lappend obstacles [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }
}

# The free sites nearest x in a row for a span of the given width
proc free_span {row_box x width} {
  global obstacles site_width
  set row_x [$row_box xMin]
  set taken [expr {[dict exists $obstacles [$row_box yMin]] ? [dict get $obstacles [$row_box yMin]] : {}}]
  set start [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $row_x || $candidate + $width > [$row_box xMax]} continue
      set clear 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

set first_stages {}
foreach inst [$block getInsts] {
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    lappend first_stages $inst
  }
}
set synchronizers {}
foreach first $first_stages {
  lassign [flop_after [[$first findITerm Q] getNet]] second between
  if {[llength $between]} {
    puts "synchronizer [$first getName]: removing [llength $between] cells between the stages"
    # remove_buffers takes each cell as an argument of its own. Given the list as one argument it matches
    # nothing, and with nothing matched it removes every buffer in the design.
    set before [llength [$block getInsts]]
    remove_buffers {*}[get_cells [lmap inst $between {$inst getName}]]
    if {[llength [$block getInsts]] != $before - [llength $between]} {
      error "removing the cells between the stages of [$first getName] removed [expr {$before - [llength [$block getInsts]]}]"
    }
  }
  set stage_net [[$first findITerm Q] getNet]
  if {[[$second findITerm D] getNet] ne $stage_net} {
    error "[$first getName] still reaches [$second getName] through other cells"
  }

  lassign [$first getLocation] first_x first_y
  set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$first_x < [$row_box xMin] || $first_x + $width > [$row_box xMax]} continue
    set distance [expr {abs([$row_box yMin] - $first_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set row_box [$row getBBox]
  set x [free_span $row_box $first_x $width]
  if {$x eq ""} {
    error "no free sites beside [$first getName]"
  }
  foreach inst [list $first $second] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict lappend obstacles [$row_box yMin] [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set_dont_touch [get_nets [$stage_net getName]]
  lappend synchronizers $first $second
}

# Pass-through repeaters (trial, PT_REPEATERS=1)
# The repair below buffers each bus bit's middle segment, about 2.7 mm from the stage 1 flop to the stage 2 flop,
# with five buf_8 about 500 um apart (revision 2 freeze run: 1,162 bus buffers in all, 8.54 mW). The trial puts
# fewer and stronger repeaters on each bit instead: the first pt_repeater_first um from the stage 1 flop, the
# others evenly spaced from there to the stage 2 flop, on the bit's own row.
if {[info exists ::env(PT_REPEATERS)] && $::env(PT_REPEATERS) eq "1"} {
  set repeaters 0
  for {set bit 0} {[set in_port [$block findBTerm "pt_in\[$bit\]"]] ne "NULL"} {incr bit} {
    set first [flop_behind [$in_port getNet] in]
    set second [flop_behind [[$block findBTerm "pt_out\[$bit\]"] getNet] out]
    set bus_net [[$first findITerm Q] getNet]
    if {[[$second findITerm D] getNet] ne $bus_net} {
      error "pt bit $bit: [$second getName]/D is not on [$first getName]/Q's net"
    }
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    set first_x [ord::dbu_to_microns $first_x]
    set second_x [ord::dbu_to_microns $second_x]
    set y [ord::dbu_to_microns $first_y]
    set start [expr {$first_x + $pt_repeater_first}]
    set pitch [expr {($second_x - $start) / double($pt_repeater_count)}]
    # From the stage 2 flop back: each repeater drives the one after it.
    set load [$second findITerm D]
    for {set index [expr {$pt_repeater_count - 1}]} {$index >= 0} {incr index -1} {
      set name pt_repeater_${bit}_$index
      set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
      insert_buffer -buffer_cell $pt_repeater_cell -load_pins [get_pins $load_name] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$start + $index * $pitch}] $y]
      # insert_buffer appends a number to the names it is given; the new buffer drives the load's net.
      set repeater ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      if {$repeater eq "" || [[$repeater getMaster] getName] ne $pt_repeater_cell} {
        error "pt bit $bit: no $pt_repeater_cell drives $load_name after insert_buffer"
      }
      set load [$repeater findITerm A]
      incr repeaters
    }
  }
  puts "pass-through repeaters: $repeaters $pt_repeater_cell on $bit bits"
}

# Electrical repair
# repair_design leaves a net held by case analysis alone, so scan_en is released for the repair and held again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports scan_en]
connect_supplies

# conb_1 beside some cells breaks a well rule in the GDS, so it keeps one site clear on each side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Write pin buffers, after legalization
# Each buffer becomes FIRM where it stands, so that the legalization of later stages leaves it beside its pin.
set report [open $reports/detail_place_write_pins.txt w]
set longest 0.0
foreach {name pin} $write_pin_buffers {
  set buffer [$block findInst $name]
  lassign [split $pin /] sram_name pin_name
  set pin_box [[[$block findInst $sram_name] findITerm $pin_name] getBBox]
  set output_box [[$buffer findITerm X] getBBox]
  set length [ord::dbu_to_microns [expr {abs([$pin_box xMin] + [$pin_box xMax] - [$output_box xMin] - [$output_box xMax]) / 2 +
    abs([$pin_box yMin] + [$pin_box yMax] - [$output_box yMin] - [$output_box yMax]) / 2}]]
  puts $report [format "%-44s %-26s %6.2f um" $name $pin $length]
  if {$length > $write_pin_reach} {
    error "$name stands [format %.2f $length] um from $pin, more than $write_pin_reach um"
  }
  set longest [expr {max($longest, $length)}]
  $buffer setPlacementStatus FIRM
}
close $report
puts [format "write pins: %d buffers within %.2f um of their pins" [dict size $write_pin_buffers] $longest]

# Synchronizer stages, after legalization
set report [open $reports/detail_place_synchronizers.txt w]
foreach {first second} $synchronizers {
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set gap [ord::dbu_to_microns [expr {[$second_box xMin] - [$first_box xMax]}]]
  set rows_apart [expr {[$second_box yMin] != [$first_box yMin]}]
  set line [format "%-48s %-36s gap %.2f um, %s" [$first getName] [$second getName] $gap [expr {$rows_apart ? "rows apart" : "same row"}]]
  puts $line
  puts $report $line
  if {$gap != 0 || $rows_apart} {
    error "synchronizer stages [$first getName] and [$second getName] are not side by side"
  }
}
close $report

connect_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/place_${net}_errors.txt
}

check_macros
estimate_parasitics -placement
check_constraints detail_place
report_stage_timing detail_place
save_stage 8_detail_place
