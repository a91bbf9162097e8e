# Repair on the routed layout
# Electrical and timing repair on extracted parasitics, then the changed nets are routed again. Cells that the
# repair does not touch keep their place; their wires are kept unless a pin on the net changed.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 11_detail_route corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics extracted with the maximum rules by flow/extract_spef.tcl in a session of its own serve both corners.
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
report_stage_timing route_repair_before

# Placement and connections before the repair
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return ""
  }
  return [$net getName]
}
set before {}
set connections {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [signal_net $iterm]
  }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalisation.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net with a pin on a new, resized or moved cell, or whose pins changed (a removed buffer joins two
# nets into one), are routed again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set name [signal_net $iterm]
    if {$name ne ""} {
      dict set rerouted $name 1
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set name [signal_net $iterm]
    if {[dict exists $connections $key] && [dict get $connections $key] ne $name} {
      foreach changed_net [list $name [dict get $connections $key]] {
        if {$changed_net ne ""} {
          dict set rerouted $changed_net 1
        }
      }
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "route repair: [llength $changed] new, resized or moved cells, $removed removed, [dict size $rerouted] nets to route again"
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
connect_supplies

detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_repair_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna check after route repair, round $round: $violations"
  if {!$violations} {
    break
  }
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_repair_antennas.txt
connect_supplies
check_placement -verbose
save_stage 12_route_repair
