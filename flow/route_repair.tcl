# Repair on the routed layout
# Electrical and timing repair on extracted parasitics, then the changed nets are routed again. Cells that the
# repair does not touch keep their place; their wires are kept unless a pin on the net changed.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] route_edit.tcl]
set ::clock_tree_built 1
open_stage 11_detail_route corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics extracted with the maximum rules by flow/extract_spef.tcl in a session of its own serve both corners.
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
# The SDC picks its port reference register on the timing it finds, so it is read again on the extracted wires.
# Read before them, it chose a register 0.11 ns later than sign-off's in the third full pass.
read_constraints $func_sdc
report_stage_timing route_repair_before

set snapshot [layout_snapshot]

# Clock moves for failing paths
# The tree clocks some registers up to 0.7 ns before others (gated against free branches), and the worst setup
# paths run from late registers to early ones. For each failing path, the capture register moves to a register
# leaf within move_distance um whose clock comes later, or else the launch register to one whose clock comes
# earlier, by no more than the register's other paths can give: its own launches and the hold at its inputs for a
# later clock, its own captures and the hold after its outputs for an earlier one. A capture register that finds
# no such leaf goes behind a clock2 buffer of its own beside it (about a quarter of a nanosecond later) where its
# launches and hold allow that.
proc pin_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $kind])}]
  }
  return $worst
}
# The leaf near the register whose arrival, plus the register's own wire, lands nearest to the target and within
# the allowed range (low to high, in ns, relative to the register's clock now); "" if none.
proc nearest_leaf {inst leaves target low high distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set now [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set driver_arrival ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  if {$driver_arrival eq ""} {
    return ""
  }
  set wire [expr {$now - $driver_arrival}]
  set root [clock_root $net]
  lassign [$inst getLocation] x y
  set best ""
  set best_error 1e9
  foreach leaf $leaves {
    lassign $leaf leaf_net lx ly arrival leaf_root
    if {$leaf_root ne $root} continue
    if {$leaf_net eq $net || (abs($lx - $x) + abs($ly - $y)) / double($dbu) > $distance} continue
    set change [expr {$arrival + $wire - $now}]
    if {$change < $low || $change > $high} continue
    set error [expr {abs($now + $change - $target)}]
    if {$error < $best_error} {
      set best $leaf_net
      set best_error $error
    }
  }
  return $best
}
proc move_clocks_for_failing_paths {buffer_master distance margin} {
  set block [ord::get_db_block]
  set leaves [register_leaves]
  # Path ends first: a later timing query frees them.
  set pairs {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend pairs [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set moved_capture 0
  set moved_launch 0
  set buffered 0
  set count 0
  set touched {}
  foreach pair $pairs {
    lassign $pair start_name end_name slack
    set end_pin [get_pins -quiet $end_name]
    set start_pin [get_pins -quiet $start_name]
    if {$end_pin eq "" || $start_pin eq ""} continue
    if {[catch {set end_cell [get_cells -of_objects $end_pin]}] || [catch {set start_cell [get_cells -of_objects $start_pin]}]} continue
    set end_clock [get_pins -quiet [get_full_name $end_cell]/CLK]
    set start_clock [get_pins -quiet [get_full_name $start_cell]/CLK]
    if {$end_clock eq "" || $start_clock eq ""} continue
    set end_inst [sta::sta_to_db_inst $end_cell]
    set start_inst [sta::sta_to_db_inst $start_cell]
    if {[dict exists $touched [$end_inst getName]] || [dict exists $touched [$start_inst getName]]} continue
    set need [expr {-$slack + $margin}]
    set end_arrival [get_property $end_clock arrival_max_rise]
    set start_arrival [get_property $start_clock arrival_max_rise]
    # capture later
    set room [expr {min([pin_slack [get_pins -quiet [get_full_name $end_cell]/Q*] slack_max], \
      [get_property $end_pin slack_min]) - $margin}]
    if {$room > 0.05} {
      set leaf [nearest_leaf $end_inst $leaves [expr {$end_arrival + $need}] 0.05 $room $distance]
      if {$leaf ne ""} {
        set iterm [$end_inst findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf
        dict set touched [$end_inst getName] 1
        incr moved_capture
        continue
      }
    }
    # launch earlier
    set captures [get_pins -quiet [get_full_name $start_cell]/D]
    set launch_room [expr {min([pin_slack $captures slack_max], \
      [pin_slack [get_pins -quiet [get_full_name $start_cell]/Q*] slack_min]) - $margin}]
    if {$launch_room > 0.05} {
      set leaf [nearest_leaf $start_inst $leaves [expr {$start_arrival - $need}] [expr {-$launch_room}] -0.05 $distance]
      if {$leaf ne ""} {
        set iterm [$start_inst findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf
        dict set touched [$start_inst getName] 1
        incr moved_launch
        continue
      }
    }
    # capture behind a buffer of its own
    if {$room > 0.35} {
      set iterm [$end_inst findITerm CLK]
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] capture_delay_$count]
      set leaf [odb::dbNet_create $block capture_delay_net_$count]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      lassign [$end_inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set touched [$end_inst getName] 1
      incr count
      incr buffered
    }
  }
  puts "clock moves: [llength $pairs] failing paths; $moved_capture captures and $moved_launch launches moved to\
    another leaf, $buffered captures behind a buffer of their own"
}

set reroute_allowance 0.2
set dbu [$block getDbUnitsPerMicron]
set repeater_cell sky130_fd_sc_hd__buf_6
set repeater_run 200.0
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
move_clocks_for_failing_paths sky130_fd_sc_hd__clkbuf_2 150.0 0.1
# The write pin buffers are released as in the global-route repair (RSZ-3006 otherwise) and may be sized; the
# setup repair does not unbuffer, so that they stay.
set write_pin_cells [get_cells ${write_pin_buffer_prefix}*]
set write_pin_insts [lmap cell $write_pin_cells {sta::sta_to_db_inst $cell}]
unset_dont_touch $write_pin_cells
set_dont_touch [write_pin_nets $write_pin_cells]
foreach inst $write_pin_insts {
  $inst setPlacementStatus PLACED
}
# Repeaters on long runs
# repair_design passed over single-load runs of about 630 um from the logic band to the top sample memory's write
# pin buffers, at up to 0.81 ns on the extracted wires (second closure build). For each net with a load over the
# slew limit that far from its driver, a repeater goes halfway between them and drives those loads.
tee -quiet -variable slew_report {report_check_types -max_slew -violators -digits 3}
set far_loads {}
foreach line [split $slew_report \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend far_loads [$net getName] [lindex $line 0]
}
set repeaters 0
dict for {net_name pins} $far_loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] - x y
    set load_x [expr {$load_x + $x / double([llength $pins])}]
    set load_y [expr {$load_y + $y / double([llength $pins])}]
  }
  set run [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
  if {$run < $repeater_run} continue
  insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $pins] -buffer_name run_repeater_$repeaters \
    -net_name run_repeater_net_$repeaters \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
  puts [format "long run: %s, %.0f um, %d loads moved to a repeater halfway" $net_name $run [llength $pins]]
  incr repeaters
}
puts "long runs: $repeaters repeaters on [dict size $far_loads] nets over the slew limit"

# No margin here: the repair sees no wire on the nets it makes. In the first closure build a 10% margin had it
# buffer a scan enable net at 0.70 ns (under the limit), and the new net, 780 um long once routed, read 0.94 ns.
repair_design -slew_margin 0 -cap_margin 0
# Moves: no gate cloning and no load splitting. In the second full pass a clone landed 600 um from its driver's gate,
# so that an and3_4 on the path from smp_valid drove 0.147 pF once routed and the path lost 0.66 ns against the
# repair's own estimate; and a split moved a register's six antenna diodes, 630 um away, behind a buf_1 at the
# driver (2.9 ns of slew at the slow corner in a trial on that database).
# Nets that the repair changes lose their extracted parasitics (the tool warns EST-0027) and are routed afterwards.
# In that trial the repair's own figure read -0.05 ns and the extraction of the result -0.26 ns, so the margin
# carries that difference.
set_sram_margins
repair_timing -setup -setup_margin [expr {$setup_margin + $reroute_allowance}] -repair_tns 100 \
  -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_sram_margins
unset_dont_touch [write_pin_nets $write_pin_cells]
set_dont_touch $write_pin_cells
set_case_analysis 0 [get_ports scan_en]
# Extracted parasitics on the nets that the repair left alone, the resizer's estimates on the others
report_stage_timing route_repair_after

set changed [legalise_changed $snapshot]
foreach inst $write_pin_insts {
  $inst setPlacementStatus FIRM
}
puts "write pins: [llength $write_pin_insts] buffers after the repair"
reroute_changed $snapshot $changed route_repair
save_stage 12_route_repair
