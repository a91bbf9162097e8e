# Edits on a routed layout: snapshot, legalisation of changed cells, reroute of changed nets
# (flow/route_repair.tcl, flow/route_mopup.tcl). Sourced after common.tcl, with the stage's database open.

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return ""
  }
  return [$net getName]
}

# Master and place of every cell, and the net on every pin
proc layout_snapshot {} {
  set cells {}
  set connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      dict set connections "[$inst getName]/[[$iterm getMTerm] getName]" [signal_net $iterm]
    }
  }
  return [list $cells $connections]
}

# Only new, resized and moved cells move in legalisation. Returns their names.
proc legalise_changed {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      dict set changed $name 1
    }
  }
  legalise_only $changed
  return $changed
}

# Wires of every net with a pin on a changed cell, or whose pins changed (a removed buffer joins two nets into
# one), are routed again, then antennas are repaired in rounds. The caller opened the incremental global route
# before its edits.
proc reroute_changed {snapshot changed stage} {
  global route_end_iteration reports diode_cell antenna_margin
  set block [ord::get_db_block]
  lassign $snapshot cells connections
  set rerouted {}
  foreach inst [$block getInsts] {
    set inst_changed [dict exists $changed [$inst getName]]
    foreach iterm [$inst getITerms] {
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      set name [signal_net $iterm]
      if {$name ne "" && $inst_changed} {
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
  set removed 0
  dict for {name entry} $cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "$stage: [dict size $changed] new, resized or moved cells, $removed removed,\
    [dict size $rerouted] nets to route again"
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

  # Detailed routing repairs the antennas of its own wires, but left 3 nets over the ratio in a trial on the
  # second full pass's routed database, so each round adds diodes to the nets that break the rule and routes again.
  detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/${stage}_drc.rpt -verbose 1
  set antenna_rounds 2
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "antenna check after $stage, round $round: $violations"
    if {!$violations} {
      break
    }
    repair_antennas_held $diode_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/${stage}_drc.rpt -verbose 1
  }
  check_antennas -report_file $reports/${stage}_antennas.txt
  connect_supplies
  check_placement -verbose
}
