# Clock trees, then setup and hold repair on the built trees
source [file join [file dirname [info script]] common.tcl]
open_stage 8_detail_place corners
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. We take
# their clock pins off the net for the build and hang each on the register tree's leaf net nearest to it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1} || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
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

# Port 1 of each SRAM is deselected, and its clock pin sits on the far side of the macro. It takes a buffer of its
# own beside the pin, fed from port 0's leaf, so that the long wire loads no register's leaf.
set port_clock_buffers 0
foreach {iterm root_name} $sram_clock_pins {
  if {[[$iterm getMTerm] getName] ne "clk0"} continue
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [buffered_nets_of $root_name] {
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
    error "no register leaf of $root_name near [[$iterm getInst] getName]/clk0"
  }
  set sram [$iterm getInst]
  $iterm connect $best
  puts "[$sram getName]/clk0 on [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um from its nearest register"

  set port1 [$sram findITerm clk1]
  lassign [$port1 getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [$sram getName]_clk1_buffer]
  set net [odb::dbNet_create $block [$sram getName]_clk1]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $port1 connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr port_clock_buffers
}
puts "SRAM port 1 clock buffers: $port_clock_buffers"
connect_supplies

# Constraints again, on the built tree
# Port delays count from the mean arrival at the registers, which the SDC measures on the propagated tree.
set ::clock_tree_built 1
read_constraints $func_sdc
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
repair_timing -setup -setup_margin [expr {$setup_margin + $routing_allowance}] -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
connect_supplies

check_macros
estimate_parasitics -placement
check_constraints clock_tree
report_stage_timing clock_tree
save_stage 9_clock_tree
