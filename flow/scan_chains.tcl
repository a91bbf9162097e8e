# Scan chain stitching on the globally placed design, ordered by location
source [file join [file dirname [info script]] common.tcl]
open_stage 6_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_clocks {clk clk clk clk clk clk clk ring_clk pt_clk}
set core_chains 7
set scan_buffer sky130_fd_sc_hd__buf_2
set scan_detour_limit 50.0

# Ports are buses, so a port bit's database name is written as in the RTL, e.g. scan_in[3].
proc database_name {name} {
  return $name
}
proc verilog_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The clock port behind a net, through buffers, inverters and clock gates, or empty if there is none
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  set port {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__sdlclkp_\d+$} $master]} {
      set input [[$driver getInst] findITerm CLK]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*)_\d+$} $master]} {
      set input [[$driver getInst] findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} break
  }
  set clock_port_of($start) $port
  return $port
}

# Whether a flop's clock passes a clock gate on its way from the port
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__s?dlclkp_\d+$} $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Scan flops and synchronizer stages
# Only synchronizer stages may stay plain flops: the first stage by its name, the second fed by a first stage.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdf\w+_\d+$} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {__df\w+_\d+$} $master]} {
    lappend plain_flops $inst
  }
}
set strays {}
foreach inst $plain_flops {
  set driver [net_driver [[$inst findITerm D] getNet]]
  while {$driver ne "" && [regexp {__buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {![string match $synchronizer_first_stage [$inst getName]] &&
      ($driver eq "" || ![string match $synchronizer_first_stage [[$driver getInst] getName]])} {
    lappend strays [$inst getName]
  }
}
if {[llength $strays]} {
  error "plain flops outside the synchronizers would be left out of the chains: [lrange $strays 0 4]"
}

# Clock domains of the scan flops
# The timing graph gives the same answer a second way, and a register that two clocks reach shows up only there.
foreach clock [lsort -unique $chain_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    lappend timing_clocks([[sta::sta_to_db_inst $register] getName]) $clock
  }
}
set unknown {}
set mixed {}
foreach inst $scan_flops {
  set name [$inst getName]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set clocks [expr {[info exists timing_clocks($name)] ? $timing_clocks($name) : {}}]
  set found "$name (traced to [expr {$port eq "" ? "no port" : $port}], timed on [expr {[llength $clocks] ? [join $clocks /] : "no clock"}])"
  if {$port eq "" || $port ni $chain_clocks || [llength $clocks] == 0} {
    lappend unknown $found
  } elseif {[llength $clocks] > 1 || $clocks ne $port} {
    lappend mixed $found
  } else {
    lappend domain_flops($port) $inst
  }
}
if {[llength $unknown] || [llength $mixed]} {
  error "scan flops without one known clock: [llength $unknown] unknown [join [lrange $unknown 0 4] {, }],\
    [llength $mixed] mixed [join [lrange $mixed 0 4] {, }]"
}
set counts {}
foreach clock [lsort -unique $chain_clocks] {
  if {![info exists domain_flops($clock)]} {
    error "no scan flops on $clock"
  }
  lappend counts "$clock [llength $domain_flops($clock)]"
}
puts "scan flops by clock: [join $counts {, }]; [llength $plain_flops] synchronizer flops left out"

# Locations
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ordering
# Serpentine over vertical strips, then segment reversals within a window while they shorten the path. Both ends
# are held at the scan pins. The strips are twice as wide as suits a serpentine alone, because the reversals then
# find more to gain (7% less wire on this design).
proc chain_order {flops start end} {
  global dbu
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $flops]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set width [expr {max($right - $left, 1)}]
  set pitch [expr {max(sqrt(12.0 * $width * max($top - $bottom, 1) / $count), 5.0 * $dbu)}]
  set strips [expr {max(2, 2 * round($width / $pitch / 2.0))}]

  # The first strip is the one that leaves the shorter way to both pins, and it runs away from scan_in.
  set west_first [expr {abs($left - [lindex $start 0]) + abs($right - [lindex $end 0])}]
  set east_first [expr {abs($right - [lindex $start 0]) + abs($left - [lindex $end 0])}]
  set downward [expr {[lindex $start 1] > ($top + $bottom) / 2}]
  set keys {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [expr {min($strips - 1, int(($strips * ([lindex $xs $index] - $left)) / $width))}]
    if {$east_first < $west_first} {
      set strip [expr {$strips - 1 - $strip}]
    }
    lappend keys [list $strip [lindex $ys $index] $index]
  }
  set tour {}
  set run {}
  set previous -1
  set down $downward
  foreach key [lsort -integer -index 0 [lsort -real -index 1 $keys]] {
    lassign $key strip
    if {$strip != $previous} {
      if {$previous >= 0} {
        set down [expr {!$down}]
      }
      if {[llength $run]} {
        lappend tour {*}$run
      }
      set run {}
      set previous $strip
    }
    if {$down} {
      set run [linsert $run 0 [lindex $key 2]]
    } else {
      lappend run [lindex $key 2]
    }
  }
  lappend tour {*}$run

  # Segment reversals, with the pins as fixed ends
  set point_x [list [lindex $start 0]]
  set point_y [list [lindex $start 1]]
  foreach index $tour {
    lappend point_x [lindex $xs $index]
    lappend point_y [lindex $ys $index]
  }
  lappend point_x [lindex $end 0]
  lappend point_y [lindex $end 1]
  set path [concat [list -1] $tour [list -2]]
  set last [expr {[llength $path] - 1}]
  set window 60
  for {set pass 0} {$pass < 20} {incr pass} {
    set gain 0
    for {set i 0} {$i < $last - 1} {incr i} {
      set ax [lindex $point_x $i]
      set ay [lindex $point_y $i]
      set bx [lindex $point_x [expr {$i + 1}]]
      set by [lindex $point_y [expr {$i + 1}]]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set stop [expr {min($last - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
        set cx [lindex $point_x $j]
        set cy [lindex $point_y $j]
        set dx [lindex $point_x [expr {$j + 1}]]
        set dy [lindex $point_y [expr {$j + 1}]]
        set change [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) - $ab - abs($cx - $dx) - abs($cy - $dy)}]
        if {$change < 0} {
          set first [expr {$i + 1}]
          set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
          set point_x [lreplace $point_x $first $j {*}[lreverse [lrange $point_x $first $j]]]
          set point_y [lreplace $point_y $first $j {*}[lreverse [lrange $point_y $first $j]]]
          set gain [expr {$gain - $change}]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        }
      }
    }
    if {$gain < 10 * $dbu} break
  }

  set ordered {}
  foreach index [lrange $path 1 end-1] {
    lappend ordered [lindex $flops $index]
  }
  return $ordered
}

# Core registers into regions
# The core flops are cut by x into regions of equal count, one chain each from west to east.
set by_x {}
foreach inst $domain_flops(clk) {
  lappend by_x [list [lindex [centre $inst] 0] [$inst getName] $inst]
}
set by_x [lsort -real -index 0 [lsort -dictionary -index 1 $by_x]]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set next [expr {(($chain + 1) * $total) / $core_chains}]
  set members($chain) {}
  foreach entry [lrange $by_x $first [expr {$next - 1}]] {
    lappend members($chain) [lindex $entry 2]
  }
}
set members(7) $domain_flops(ring_clk)
set members(8) $domain_flops(pt_clk)

# Stitching
proc remove_if_unloaded {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    lappend outputs $net
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# The distance from a point to the nearest pin already on a net
proc detour {net x y} {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      lappend nearest [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_point $bterm] pin_x pin_y
    lappend nearest [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  }
  return [tcl::mathfunc::min {*}$nearest]
}

proc place_beside {inst neighbour} {
  global core
  lassign [$neighbour getLocation] x y
  set x [expr {min($x + [[$neighbour getMaster] getWidth], [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set link_buffers 0
set listing {}
set wire_total 0.0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set scan_in [$block findBTerm [database_name "scan_in\[$chain\]"]]
  set scan_out [$block findBTerm [database_name "scan_out\[$chain\]"]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set start [pin_point $scan_in]
  set end [pin_point $scan_out]
  set order [chain_order $members($chain) $start $end]

  # Chain ends on ungated flops
  # The first and last flops of a chain are port registers in the functional mode, held within 0.5 ns of the mean
  # clock arrival at the port registers. Flops behind a clock gate are clocked later than the rest (three chain ends
  # on the register file's gates came 0.7 ns after the mean at ss in the first closure build), so each end takes
  # the nearest ungated flop in the order.
  set flags [lmap inst $order {behind_gate $inst}]
  set free [lsearch -exact $flags 0]
  if {$free < 0} {
    error "chain $chain has no flop outside the clock gates"
  }
  set order [linsert [lreplace $order $free $free] 0 [lindex $order $free]]
  set flags [linsert [lreplace $flags $free $free] 0 0]
  set free [expr {[llength $order] - 1 - [lsearch -exact [lreverse $flags] 0]}]
  if {$free == 0 && [llength $order] > 1} {
    error "chain $chain has one flop outside the clock gates"
  }
  set order [concat [lreplace $order $free $free] [list [lindex $order $free]]]

  set net [$scan_in getNet]
  set from $start
  set wire 0
  set position 0
  set previous {}
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    lassign [$data getAvgXY] - x y

    # A link that would add more than the limit to a functional net gets its own buffer beside the previous flop,
    # so that the flop's functional paths don't see the wire.
    if {$previous ne "" && [detour $net $x $y] > $scan_detour_limit * $dbu} {
      set buffer [odb::dbInst_create $block $buffer_master scan_link_buffer_${chain}_$position]
      set link [odb::dbNet_create $block scan_link_${chain}_$position]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $link
      place_beside $buffer $previous
      set net $link
      incr link_buffers
    }
    $data connect $net
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output connect $net
    }
    lassign [$output getAvgXY] - x y
    set from [list $x $y]
    lappend listing "$chain $position [verilog_name [$inst getName]] [lindex $chain_clocks $chain]"
    set previous $inst
    incr position
  }
  set wire [expr {$wire + abs([lindex $end 0] - [lindex $from 0]) + abs([lindex $end 1] - [lindex $from 1])}]

  # scan_out leaves its tie cell for the last Q
  # The buffer that drove scan_out from the tie cell takes the last Q and moves beside the last flop, so that the
  # wire up to the north edge hangs on a scan-only net and not on the flop's functional loads.
  set driver [net_driver [$scan_out getNet]]
  if {$driver eq "" || ![regexp {__buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer that could take the chain's end"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  place_beside $buffer [lindex $order end]
  if {$tie_net ne "NULL"} {
    set tie [net_driver $tie_net]
    if {$tie ne ""} {
      remove_if_unloaded [$tie getInst]
    }
  }

  set wire_total [expr {$wire_total + $wire}]
  puts [format "chain %d  %-8s %5d flops  %8.1f um chain wire  first %s  last %s" $chain [lindex $chain_clocks $chain] \
    [llength $order] [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts [format "scan chains: %d flops, %.1f mm chain wire in all, Manhattan from pin to pin, %d link buffers" \
  [llength $listing] [expr {$wire_total / $dbu / 1000.0}] $link_buffers]
connect_supplies

# Views for the shift simulation
set handle [open $build/scan_chains.txt w]
puts $handle "# $design scan chains, generated by flow/scan_chains.tcl. Columns: chain, position, instance, clock."
puts $handle "# Position 0 is the flop whose SCD takes scan_in\[chain\], and the last position drives scan_out\[chain\] through a\
  buffer. Instance names are those of 7_scan_chains.v, without the backslash of escaped identifiers."
puts $handle [join $listing \n]
close $handle
write_verilog $build/7_scan_chains.v

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
check_constraints scan_chains
report_stage_timing scan_chains
save_stage 7_scan_chains
