# Slew, capacitance and fanout mop-up on the repaired layout's own extraction
# The repair after routing times the nets that it changes without wires (the tool warns EST-0027). In the release
# build it sized a nand4_1 up to a nand4_2 and moved it 12 um, and the a22oi_1 driving one of its inputs then read
# 1.005 ns at the slow corner once routed (limit 0.75). This stage reads the extraction of the repaired layout
# (flow/extract_spef.tcl, in a session of its own), runs repair_design on it, and routes again only the nets whose
# pins changed. It does not repair timing. Its script repeats the repair stage's legalise-and-reroute steps, so
# that the repair stage's script stays as the layout was built with it.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 12_route_repair corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_spef -corner slow $build/route_mopup.spef
read_spef -corner fast $build/route_mopup.spef
read_constraints $func_sdc
report_stage_timing route_mopup_before
tee -quiet -variable misses {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
puts "electrical misses before the mop-up, on the extracted wires:\n$misses"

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
# No margin, as in the repair stage: a net that the repair makes has no wire in its view.
repair_design -slew_margin 0 -cap_margin 0
report_stage_timing route_mopup_after

# Only new and resized cells move in legalisation.
set changed {}
set changed_names {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
    dict set changed_names $name 1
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

# Wires of every net with a pin on a new, resized or moved cell, or whose pins changed, are routed again.
set rerouted {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set name [signal_net $iterm]
    if {$name ne "" && [dict exists $changed_names [$inst getName]]} {
      dict set rerouted $name 1
    }
    if {[dict exists $connections $key] && [dict get $connections $key] ne $name} {
      foreach changed_net [list $name [dict get $connections $key]] {
        if {$changed_net ne ""} {
          dict set rerouted $changed_net 1
        }
      }
    }
  }
}
puts "route mop-up: [llength $changed] new, resized or moved cells, [dict size $rerouted] nets to route again"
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

detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_mopup_drc.rpt -verbose 1
set antenna_rounds 2
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  puts "antenna check after the mop-up, round $round: $violations"
  if {!$violations} {
    break
  }
  repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/route_mopup_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_mopup_antennas.txt
connect_supplies
check_placement -verbose
save_stage 13_route_mopup
