# Clock trees, then setup and hold repair on the built trees
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
open_stage 8_detail_place corners
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# SRAM clock gates
# Every SRAM clock pin has a clock gate of its own, and the tree builder gives such a gate a tree of its own, which
# clocks the macro well ahead of the registers. We take the gates' clock inputs off the net for the build and then
# feed them from the register tree (below). The gates stand FIRM beside their pins since global placement.
source [file join [file dirname [info script]] sram_gates.tcl]
set sram_gates {}
foreach {inst pin_name gate} [sram_clock_gates] {
  set clock_input [$gate findITerm CLK]
  lappend sram_gates $inst $pin_name $gate [[$clock_input getNet] getName]
  $clock_input disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# Nets below the root through clock buffers only, so that no leaf is gated or inverted
proc buffered_nets_of {root_name} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $found
}

# SRAM clock feeds
# Each SRAM's two gates are fed by a relay buffer placed beside the driver of the register leaf nearest to port 0's
# pin, on that driver's input net, so that the long wire to the macro (up to 700 um for the sample memories) loads
# neither a register's leaf nor the net above it. Hung on the leaf itself, the wire gave its registers 0.69 ns of
# clock slew; hung on the net above, it clocked that net's registers 0.7 ns late. Each gate stands beside its pin and
# drives it directly, and a clock buffer of its own beside the gate takes the feed, so that the macro sits a buffer
# and a gate below a leaf's depth. Fed straight from the relay, the gates' clock pins read 0.28 to 0.41 ns of slew at
# tt (limit 0.15 ns).
set dbu [$block getDbUnitsPerMicron]
set sram_feeds {}
set gate_pairs {}
foreach {sram pin_name gate root_name} $sram_gates {
  lappend gates_of([$sram getName]) $pin_name $gate $root_name
}
foreach sram_name [lsort [array names gates_of]] {
  set sram [$block findInst $sram_name]
  set roots [lsort -unique [lmap {pin_name gate root_name} $gates_of($sram_name) {set root_name}]]
  if {[llength $roots] != 1} {
    error "the clock gates of $sram_name hang on [llength $roots] clock nets ($roots)"
  }
  set root_name [lindex $roots 0]
  lassign [[$sram findITerm clk0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  if {![info exists tree_nets($root_name)]} {
    set tree_nets($root_name) [buffered_nets_of $root_name]
  }
  foreach net $tree_nets($root_name) {
    foreach sink [$net getITerms] {
      if {![string match *sdf* [[[$sink getInst] getMaster] getName]]} continue
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name near $sram_name/clk0"
  }
  set leaf_driver ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal] && [string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
      set leaf_driver [$driver getInst]
    }
  }
  if {$leaf_driver eq ""} {
    error "the register leaf [$best getName] nearest to $sram_name/clk0 has no clock buffer driving it"
  }
  set relay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${sram_name}_clock_relay]
  set feed [odb::dbNet_create $block ${sram_name}_clock_feed]
  $feed setSigType CLOCK
  [$relay findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$relay findITerm X] connect $feed
  lassign [$leaf_driver getLocation] relay_x relay_y
  $relay setLocation $relay_x $relay_y
  $relay setPlacementStatus PLACED
  lappend sram_feeds [$feed getName]

  set moves {}
  foreach {pin_name gate root_name} $gates_of($sram_name) {
    lassign [[$sram findITerm $pin_name] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${sram_name}_${pin_name}_buffer]
    set gate_clock [odb::dbNet_create $block ${sram_name}_${pin_name}_gate_clock]
    $gate_clock setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $gate_clock
    [$gate findITerm CLK] connect $gate_clock
    # On the sites that global placement kept free east of the gate, or the nearest free ones
    set gate_box [$gate getBBox]
    place_firm [list $buffer] [ord::dbu_to_microns [$gate_box xMax]] [ord::dbu_to_microns [$gate_box yMin]]
    lappend gate_pairs $sram $pin_name $gate $buffer
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend moves [format "%s %.0f um (buffer %.2f um east of the gate)" $pin_name \
      [ord::dbu_to_microns [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $x) + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $y)}]] \
      [ord::dbu_to_microns [expr {$buffer_x - [$gate_box xMax] + abs($buffer_y - [$gate_box yMin])}]]]
  }
  puts [format "%s clock relay beside %s, nearest register %.0f um from clk0; gates from their pins: %s" $sram_name \
    [$leaf_driver getName] [ord::dbu_to_microns $best_distance] [join $moves ", "]]
}
puts "SRAM clock feeds: [llength $sram_feeds] relays, each gate behind a clock buffer of its own ([expr {[llength $sram_gates] / 4}] gates)"

# The gates' buffers are held, so that no repair resizes them out of their sites. global_connect skips held
# cells, so their supplies are connected first. The gates stay free for sizing, since a held gate would stop the
# repairs from buffering its enable net (RSZ-3006 on the write pin buffers); the final check compares its master.
connect_supplies
foreach {sram pin_name gate buffer} $gate_pairs {
  $buffer setDoNotTouch 1
}

# Pass-through clock trunk
# The pass-through registers stand in two columns by the west and east edges. The tree builder put the top of their
# tree in the middle of the die and hung each column on one buffer there, so the third full pass had nets of
# 1,200 um with 0.88 ns of slew at the slow corner. We keep its leaves and build the levels above them again: a
# buffer at the north pin, a repeater chain down to the die's centre, and from there a chain of the same length to
# a buffer at each column's centre, so that both columns see the same delay.
set trunk_segment 600.0
set trunk_buffer [[ord::get_db] findMaster $clock_root_buffer]
set trunk_count 0
proc trunk_buffer_at {x y input {prefix pt_clock_trunk}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::trunk_buffer ${prefix}_$::trunk_count]
  set net [odb::dbNet_create $block ${prefix}_net_$::trunk_count]
  incr ::trunk_count
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}
# Repeaters that cut a straight run into equal steps; returns the net at its end.
proc trunk_run {net x0 y0 x1 y1 steps {prefix pt_clock_trunk}} {
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set net [trunk_buffer_at [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net \
      $prefix]
  }
  return $net
}
set dbu [$block getDbUnitsPerMicron]
set pt_leaves {}
set pt_upper {}
foreach net [buffered_nets_of pt_clk] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set leaf 1
    }
  }
  if {$leaf} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pt_leaves [$iterm getInst]
      }
    }
  } elseif {[$net getName] ne "pt_clk"} {
    lappend pt_upper $net
  }
}
foreach net $pt_upper {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
foreach net $pt_upper {
  odb::dbNet_destroy $net
}
set pt_port [$block findNet pt_clk]
foreach iterm [$pt_port getITerms] {
  $iterm disconnect
}
set pin_box [[$block findBTerm pt_clk] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMax] / double($dbu) - 5.0}]
set die_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
foreach side {west east} {
  set column($side) {}
}
foreach leaf $pt_leaves {
  lassign [$leaf getLocation] x y
  lappend column([expr {$x / double($dbu) < $die_middle ? "west" : "east"}]) [list $leaf [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set centre_y 0.0
foreach side {west east} {
  set sx 0.0; set sy 0.0
  foreach entry $column($side) { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
  set column_x($side) [expr {$sx / [llength $column($side)]}]
  set column_y($side) [expr {$sy / [llength $column($side)]}]
  set centre_y [expr {$centre_y + $column_y($side) / 2.0}]
}
set net [trunk_buffer_at $root_x $root_y $pt_port]
set net [trunk_run $net $root_x $root_y $root_x $centre_y [expr {int(ceil(($root_y - $centre_y) / $trunk_segment))}]]
set centre [trunk_buffer_at $root_x $centre_y $net]
# Both arms get as many repeaters as the longer one needs.
set arm [expr {max(abs($column_x(west) - $root_x), abs($column_x(east) - $root_x))}]
set arm_steps [expr {int(ceil($arm / $trunk_segment))}]
foreach side {west east} {
  set net [trunk_buffer_at $root_x $centre_y $centre]
  set net [trunk_run $net $root_x $centre_y $column_x($side) $centre_y $arm_steps]
  set net [trunk_buffer_at $column_x($side) $column_y($side) $net]
  foreach entry $column($side) {
    [[lindex $entry 0] findITerm A] connect $net
  }
  puts [format "pass-through clock, %s column: %d leaves at x %.0f um, %d repeaters on the arm" $side \
    [llength $column($side)] $column_x($side) [expr {$arm_steps - 1}]]
}
puts "pass-through clock trunk: $trunk_count buffers, [llength $pt_upper] nets of the tree builder replaced"

# Clock port roots
# The tree builder leaves the net from a clock port to its root buffer as one wire. In the release build the clk
# net ran about 1,000 um from the north pin to the root and a delay buffer near the die's centre, and read
# 0.77 ns of slew at the slow corner once routed (limit 0.75). Each clock port gets a root buffer at its pin, as
# the pass-through trunk has, and repeaters every trunk_segment um toward the centre of its loads.
foreach port_name {clk ring_clk} {
  set port_net [[$block findBTerm $port_name] getNet]
  set loads [$port_net getITerms]
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set load_x [expr {$load_x + $x / double($dbu) / [llength $loads]}]
    set load_y [expr {$load_y + $y / double($dbu) / [llength $loads]}]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set pin_box [[$block findBTerm $port_name] getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + 5.0 * $dbu), [$core xMax] - 5.0 * $dbu) / $dbu}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + 5.0 * $dbu), [$core yMax] - 5.0 * $dbu) / $dbu}]
  set first $trunk_count
  set net [trunk_buffer_at $pin_x $pin_y $port_net ${port_name}_port_root]
  set run [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  set net [trunk_run $net $pin_x $pin_y $load_x $load_y [expr {int(ceil($run / $trunk_segment))}] ${port_name}_port_root]
  foreach iterm $loads {
    $iterm connect $net
  }
  puts [format "%s port root: %d buffers, %.0f um from the pin to the centre of %d loads" $port_name \
    [expr {$trunk_count - $first}] $run [llength $loads]]
}

# Wide leaf nets
# The tree builder leaves some leaf nets spread over a few hundred microns (small trees under clock gates, the ring
# clock's 85 registers, a few register leaves), and their clock pins then miss the clock slew limit. The sinks
# (flops, clock gates and SRAM clock pins) of each net whose driver and loads span more than split_span um (half
# perimeter) are cut in two along the longer side until each group spans at most group_span um. Each group gets a
# copy of the net's driver (clock buffer, inverter or clock gate) at its centre, with the driver's own inputs, so
# the sinks stay at their depth in the tree; the original driver goes once it drives nothing. A buffer level under
# each split gate kept the slews too but clocked those registers 0.5 to 1.2 ns after the others.
proc sink_span {sinks} {
  set xs {}; set ys {}
  foreach sink $sinks { lappend xs [lindex $sink 1]; lappend ys [lindex $sink 2] }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_groups {sinks limit} {
  lassign [sink_span $sinks] width height
  if {[llength $sinks] < 2 || ($width + $height) <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

# Nets that feed the copies
# The copies hang on the net that fed the split driver. Below a clock gate the tree builder gave its 32 registers,
# spread over 500 to 880 um, one buffer driving a few wide leaves, so that net came to drive up to 26 copies over
# 870 um: 1.06 ns of slew at the slow corner on 365 copies' inputs in the second full pass, which the electrical
# repair leaves alone on clock nets. Such a net is cut into four groups by two bisections, each group gets a clock
# buffer at its centre, and each group's net is cut again until it drives at most fanout_limit loads within
# span_limit um (width plus height); a group of one load stays on the net. Registers on such a net stay where the
# tree put them; only the buffers and clock gates on it are regrouped.
proc bisect {points} {
  if {[llength $points] < 2} {
    return [list $points {}]
  }
  lassign [sink_span $points] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set ::fanout_buffers 0
proc buffer_wide_net {net points master span_limit fanout_limit} {
  lassign [sink_span $points] width height
  if {[llength $points] <= $fanout_limit && $width + $height <= $span_limit} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach half [bisect $points] {
    foreach group [bisect $half] {
      if {[llength $group] < 2} continue
      set sx 0.0; set sy 0.0
      foreach point $group { set sx [expr {$sx + [lindex $point 1]}]; set sy [expr {$sy + [lindex $point 2]}] }
      set n [llength $group]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_fanout_$::fanout_buffers]
      set group_net [odb::dbNet_create $block clock_fanout_net_$::fanout_buffers]
      incr ::fanout_buffers
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation [expr {round($sx / $n * $dbu)}] [expr {round($sy / $n * $dbu)}]
      $buffer setPlacementStatus PLACED
      buffer_wide_net $group_net $group $master $span_limit $fanout_limit
    }
  }
}

set split_span 120.0
set group_span 80.0
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {__(clkbuf|clkinv)_\d+$|dlclkp} [[$inst getMaster] getName]]} continue
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      set point [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend points $point
      if {$iterm eq $out || ![$iterm isInputSignal]} continue
      if {[regexp {__(clkbuf|clkinv)_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
      lappend sinks $point
    }
    # Only clock leaves: the resizer also uses clock buffers on data nets, which are not split.
    set clock_sinks 0
    foreach sink $sinks {
      if {[[[lindex $sink 0] getMTerm] getName] eq "CLK"} {
        incr clock_sinks
      }
    }
    if {$clock_sinks == 0} continue
    lassign [sink_span $points] width height
    if {$width + $height > $split_span} {
      lappend leaves $net $sinks
    }
  }
}
set count 0
set nets 0
set removed 0
foreach {net sinks} $leaves {
  incr nets
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [$driver getInst]
  set driver_master [$driver_inst getMaster]
  foreach group [split_groups $sinks $group_span] {
    set sx 0.0; set sy 0.0
    foreach sink $group { set sx [expr {$sx + [lindex $sink 1]}]; set sy [expr {$sy + [lindex $sink 2]}] }
    set n [llength $group]
    set copy [odb::dbInst_create $block $driver_master clock_split_$count]
    set leaf_net [odb::dbNet_create $block clock_split_net_$count]
    $leaf_net setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $pin connect $leaf_net
      } elseif {[$iterm getNet] ne "NULL"} {
        $pin connect [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set split_feed_nets([[$iterm getNet] getName]) 1
        }
      }
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $copy setLocation [expr {round($sx / $n * $dbu)}] [expr {round($sy / $n * $dbu)}]
    $copy setPlacementStatus PLACED
    incr count
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "wide clock leaves split: $nets nets, $count driver copies added, $removed drivers left without load removed"

set wide_feeds 0
foreach name [lsort [array names split_feed_nets]] {
  set net [$block findNet $name]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A" && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign [sink_span $points] width height
  if {[llength $points] > 8 || $width + $height > 400.0} {
    incr wide_feeds
    buffer_wide_net $net $points $clock_root_buffer 400.0 8
  }
}
puts "nets feeding driver copies: [array size split_feed_nets], $wide_feeds cut with $::fanout_buffers clock buffers"

# Synchronizer stages
# Each second stage moves to its first stage's leaf, so that the pair needs no hold repair, and the net between
# them is kept from every repair.
set synchronizers 0
set synchronizer_stages {}
foreach inst [$block getInsts] {
  if {![string match $synchronizer_first_stage [$inst getName]]} continue
  set between [[$inst findITerm Q] getNet]
  set second ""
  foreach iterm [$between getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  # The floorplan check fails on a cell between the stages; the tree leaves such a pair alone.
  if {$second eq "" || [llength [$between getITerms]] != 2} {
    puts "synchronizer [$inst getName]: no second stage on its output net, left alone"
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set clock_pin [$second findITerm CLK]
  if {[$clock_pin getNet] ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  $between setDoNotTouch 1
  lappend synchronizer_stages $inst $second
  incr synchronizers
}
puts "synchronizers: $synchronizers pairs on one leaf each"
connect_supplies

# Constraints again, on the built tree
# Port delays count from the mean arrival at the registers, which the SDC measures on the propagated tree. The
# SDC picks its reference register on the timing it finds, so it is read once the parasitics are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc

# Registers on port paths
# Port budgets count from the mean clock arrival at the registers, so registers that take or give port data should
# be clocked near it. The registers at the ends of the scan chains sit where the tree is deepest and came 0.5 ns
# after the mean at this stage (0.64 ns once routed). Each register of clk on a port path whose clock arrives more
# than port_skew_limit ns from the mean of those registers moves to the register leaf of the same clock root
# within port_leaf_distance um whose driver's arrival brings it nearest to the mean. (Without the root test, the
# second full pass moved thresh[252]_reg onto a leaf below another carrier's clock gate, and equiv and the
# gate-level bench caught it.)
set port_skew_limit 0.3
set port_leaf_distance 150.0
# A leaf takes at most port_leaf_moves moved registers: one trial moved 14 onto a leaf of 8 sinks, and its last
# register read 175.7 ps of clock slew at tt against the 150 ps limit.
set port_leaf_moves 4
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk pt_clk rst_n ring_rst_n scan_en}} {
    lappend inputs $port
  }
}
# Paths from inputs end at registers (or ports); paths to outputs start at registers' clock pins (or ports).
set port_cells {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  catch {lappend port_cells [get_cells -of_objects [get_property $path endpoint]]}
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  catch {lappend port_cells [get_cells -of_objects [get_property $path startpoint]]}
}
set port_registers {}
foreach cell $port_cells {
  # Clock gates end input paths at their enable pins, but are not registers.
  if {[string match *dlclkp* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || [dict exists $port_registers $name]} continue
  if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    dict set port_registers $name [list $pin [sta::sta_to_db_inst $cell]]
  }
}

set total 0.0
dict for {name entry} $port_registers {
  set total [expr {$total + [get_property [lindex $entry 0] arrival_max_rise]}]
}
set mean [expr {$total / [dict size $port_registers]}]
set leaves [register_leaves]
set moved 0
set taken [dict create]
set left 0
dict for {name entry} $port_registers {
  lassign $entry pin inst
  set arrival_now [get_property $pin arrival_max_rise]
  set offset [expr {$arrival_now - $mean}]
  if {abs($offset) <= $port_skew_limit} continue
  set clock_iterm [$inst findITerm CLK]
  set current [$clock_iterm getNet]
  set driver_arrival ""
  foreach iterm [$current getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  if {$driver_arrival eq ""} continue
  set wire [expr {$arrival_now - $driver_arrival}]
  set root [clock_root $current]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs($offset)}]
  foreach leaf $leaves {
    lassign $leaf net lx ly arrival leaf_root
    if {$leaf_root ne $root} continue
    if {(abs($lx - $x) + abs($ly - $y)) / double($dbu) > $port_leaf_distance} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $port_leaf_moves} continue
    set error [expr {abs($arrival + $wire - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "" || $best_error > $port_skew_limit} {
    incr left
    puts [format "port register %s: clock %+.3f ns from the mean, no leaf within %.0f um brings it within %.2f" \
      $name $offset $port_leaf_distance $port_skew_limit]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  dict incr taken [$best getName]
  incr moved
  puts [format "port register %s: clock %+.3f ns from the mean, moved to %s (about %.3f ns from it)" $name \
    $offset [$best getName] $best_error]
}
puts [format "port registers of clk: %d, mean clock arrival %.3f ns, %d moved, %d left outside %.2f ns" \
  [dict size $port_registers] $mean $moved $left $port_skew_limit]
estimate_parasitics -placement
report_clock_skew > $reports/clock_tree_skew.txt
report_clock_latency > $reports/clock_tree_latency.txt
report_stage_timing clock_tree_built

# Setup and hold repair
# Repair on the routed estimate reroutes after every move and took over ten minutes a pass, so setup is repaired
# here on placement parasitics. The same database read 1.06 ns worse on its worst path after global routing, and
# the margin covers that. scan_en is released so that the shift paths into SCD get hold repair too.
set routing_allowance 1.0
unset_case_analysis [get_ports scan_en]

# Synchronizer stages held
# The stages stand FIRM side by side, so a repair that upsizes one in place overlaps its neighbours (ring_reset_n_reg
# did). They are held only from here on, because the tree builder cannot reconnect a held cell.
foreach stage $synchronizer_stages {
  $stage setDoNotTouch 1
}

# Electrical repair on the built tree
# The tree builder moves each clock gate to the middle of its registers, up to 270 um from the logic that drives
# its enable, and leaves those nets as they were: 1.6 ns of slew at the slow corner after this stage in the first
# full pass, and 3.1 ns once routed with antenna diodes. The margins leave room for routed wire and for the diodes
# that antenna repair adds after global routing (the first full pass had 702 slew misses at the slow corner and
# SRAM outputs over their load limit once routed, after a repair with 10%).
repair_design -slew_margin 40 -cap_margin 30

set_sram_margins
repair_timing -setup -setup_margin [expr {$setup_margin + $routing_allowance}] -repair_tns 100
set removed [remove_rebuffer_chains]
if {$removed} {
  puts "rebuffer chains: $removed cells removed, setup repaired again"
  repair_timing -setup -setup_margin [expr {$setup_margin + $routing_allowance}] -repair_tns 100
  puts "rebuffer chains: [remove_rebuffer_chains] cells removed after the second repair"
}
# The write pin buffers are held against removal, and the hold repair stops (RSZ-3009) on a net whose only load is
# one of them, as the first trial with the SRAM clock gates did on u_sample0 din0[9]. They are released for the hold
# repair alone, so that it buffers the net ahead of them.
set write_pin_cells [get_cells ${write_pin_buffer_prefix}*]
unset_dont_touch $write_pin_cells
set_dont_touch [write_pin_nets $write_pin_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_touch [write_pin_nets $write_pin_cells]
set_dont_touch $write_pin_cells
unset_sram_margins
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
# The SRAM clock gates and their buffers, FIRM since their placement, with their whole boxes outside the channels.
# The positions go to a report, which the final check compares with the final database.
set report [open $reports/clock_tree_sram_gates.txt w]
foreach {sram pin_name gate buffer} $gate_pairs {
  foreach inst [list $gate $buffer] {
    set box_um [cell_in_channel $inst]
    if {$box_um ne ""} {
      error "[$inst getName] ([$sram getName]/$pin_name) overlaps a keep-out channel at $box_um"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "[$inst getName] ([$sram getName]/$pin_name) is [$inst getPlacementStatus], not FIRM"
    }
    puts $report [format "%s %s %s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
  }
}
close $report
puts "SRAM clock gates: [expr {[llength $gate_pairs] / 4}] gates and their buffers FIRM outside the channels"
connect_supplies

check_macros
estimate_parasitics -placement
check_constraints clock_tree
report_stage_timing clock_tree
save_stage 9_clock_tree
