# Traces the scan chains from scan_in to scan_out in any database from chain stitching on
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set settings [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project_dir/flow/config.tcl"}]
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_scan_chains.odb"}]
source $settings

# Targets
set chain_clocks {clk clk clk clk clk clk clk ring_clk pt_clk}
set core_chains 7
set pass_through_flops 288
set length_spread 0.10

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
# Ports are buses, so a port bit's database name is written as in the RTL, e.g. scan_in[3].
proc database_name {name} {
  return $name
}
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", for example [join [lrange $names 0 3] {, }]"
}

# Cell kinds
proc is_buffer {master} {
  return [regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]
}
proc is_inverter {master} {
  return [regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]
}
proc is_scan_flop {inst} {
  return [regexp {__sdf\w+_\d+$} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
  return [regexp {__s?df\w+_\d+$} [[$inst getMaster] getName]]
}

# What drives a net, looking back through buffers and inverters: {port name inversions} or {pin iterm inversions}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list none [$net getName] $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[is_inverter $master]} {
      incr inversions
    } elseif {![is_buffer $master]} {
      return [list pin $driver $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "[[$driver getInst] getName]/A" $inversions]
    }
  }
  return [list none "[$net getName] (too deep)" $inversions]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set start [$net getName]
  if {[info exists domain_of_net($start)]} {
    return $domain_of_net($start)
  }
  set domain none
  for {set depth 0} {$depth < 50} {incr depth} {
    lassign [source_of $net] kind item
    if {$kind eq "port"} {
      set domain $item
      break
    }
    if {$kind ne "pin" || ![regexp {__sdlclkp_\d+$} [[[$item getInst] getMaster] getName]]} break
    set net [[[$item getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} break
  }
  set domain_of_net($start) $domain
  return $domain
}

# Flops and synchronizer stages
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    if {[is_scan_flop $inst]} {
      lappend scan_flops $inst
    }
  }
}
set synchronizers {}
foreach inst $flops {
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    set synchronizer([$inst getName]) first
    lappend synchronizers $inst
  }
}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind item
  if {$kind eq "pin" && [[$item getMTerm] getName] eq "Q" &&
      [info exists synchronizer([[$item getInst] getName])] && $synchronizer([[$item getInst] getName]) eq "first"} {
    set synchronizer([$inst getName]) second
    lappend synchronizers $inst
  }
}

# Damaged copies, to show that the check fails on them
# SCAN_DAMAGE=swap exchanges the chain places of a core flop and a ring flop, and SCAN_DAMAGE=cut ties a core flop's
# scan input to its own output as before stitching. Both work on a freshly stitched database without chain buffers.
proc chain_neighbours {inst} {
  set before [[$inst findITerm SCD] getNet]
  set after {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend after $iterm
    }
  }
  return [list $before $after]
}
proc middle_flop {clock} {
  global scan_flops
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops] {
    if {[clock_domain $inst] ne $clock} continue
    lassign [chain_neighbours $inst] before after
    lassign [source_of $before] kind item
    if {[llength $after] == 1 && $kind eq "pin" && [is_scan_flop [$item getInst]]} {
      return $inst
    }
  }
  error "no flop on $clock in the middle of a chain to damage"
}
if {[info exists ::env(SCAN_DAMAGE)]} {
  switch $::env(SCAN_DAMAGE) {
    swap {
      set core [middle_flop clk]
      set ring [middle_flop ring_clk]
      lassign [chain_neighbours $core] core_before core_after
      lassign [chain_neighbours $ring] ring_before ring_after
      foreach {inst net} [list $core $ring_before $ring $core_before] {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $net
      }
      foreach {iterm inst} [list $core_after $ring $ring_after $core] {
        $iterm disconnect
        $iterm connect [[$inst findITerm Q] getNet]
      }
      puts "DAMAGE swap: [$core getName] (clk) and [$ring getName] (ring_clk) exchange chain places"
    }
    cut {
      set core [middle_flop clk]
      [$core findITerm SCD] disconnect
      [$core findITerm SCD] connect [[$core findITerm Q] getNet]
      puts "DAMAGE cut: [$core getName] takes its own Q on SCD"
    }
    default {
      error "SCAN_DAMAGE must be swap or cut"
    }
  }
}

# Scan enable
set enable_pins 0
set wrong_enable {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} continue
  incr enable_pins
  set net [$pin getNet]
  if {$net eq "NULL"} {
    lappend wrong_enable "[$inst getName] (open)"
    continue
  }
  lassign [source_of $net] kind item inversions
  if {$kind ne "port" || $item ne "scan_en" || $inversions % 2} {
    lappend wrong_enable "[$inst getName] ([expr {$kind eq "pin" ? [[$item getInst] getName] : $item}])"
  }
}
verdict [expr {$enable_pins > 0 && [llength $wrong_enable] == 0}] \
  "scan_en drives SCE on $enable_pins scan flops and clock gates, [llength $wrong_enable] differ[examples $wrong_enable]"

# Chain links
# Each scan flop's SCD is traced back to the scan flop or scan input that feeds it.
set head {}
set tail {}
set links {}
set bad_links {}
foreach inst $scan_flops {
  set name [$inst getName]
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    lappend bad_links "$name (SCD open)"
    continue
  }
  lassign [source_of $net] kind item inversions
  if {$kind eq "port" && [regexp {^scan_in\\?\[(\d+)\\?\]$} $item -> chain]} {
    dict lappend head $chain [list $inst $inversions]
  } elseif {$kind eq "pin" && [is_scan_flop [$item getInst]] && [[$item getMTerm] getName] eq "Q"} {
    dict lappend links [[$item getInst] getName] [list $inst $inversions]
  } else {
    set from [expr {$kind eq "pin" ? "[[$item getInst] getName]/[[$item getMTerm] getName]" : $item}]
    lappend bad_links "$name (from $from)"
  }
}
verdict [expr {[llength $bad_links] == 0}] "every SCD comes from a scan input or a scan flop's Q, [llength $bad_links] do not[examples $bad_links]"

set scan_in_ports 0
set scan_out_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\\?\[\d+\\?\]$} [$bterm getName]]} {
    incr scan_in_ports
  } elseif {[regexp {^scan_out\\?\[\d+\\?\]$} [$bterm getName]]} {
    incr scan_out_ports
  }
}
verdict [expr {$scan_in_ports == [llength $chain_clocks] && $scan_out_ports == [llength $chain_clocks]}] \
  "$scan_in_ports scan inputs and $scan_out_ports scan outputs, [llength $chain_clocks] of each expected"

# Chains
set in_chain {}
set lengths {}
set complete 0
set synchronizer_ends {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set expected [lindex $chain_clocks $chain]
  set scan_out [$block findBTerm [database_name "scan_out\[$chain\]"]]
  set end ""
  set end_inversions 0
  if {$scan_out ne "NULL"} {
    lassign [source_of [$scan_out getNet]] kind item end_inversions
    if {$kind eq "pin" && [[$item getMTerm] getName] eq "Q" && [is_flop [$item getInst]]} {
      set end [$item getInst]
      if {[info exists synchronizer([$end getName])]} {
        lappend synchronizer_ends "[$end getName] drives scan_out\[$chain\]"
      }
    }
  }

  set members {}
  set domains {}
  set inversions $end_inversions
  set problem ""
  set starts [expr {[dict exists $head $chain] ? [dict get $head $chain] : {}}]
  if {[llength $starts] != 1} {
    set problem "[llength $starts] flops take scan_in\[$chain\]"
  } else {
    lassign [lindex $starts 0] inst link_inversions
    while {1} {
      set name [$inst getName]
      if {[dict exists $in_chain $name]} {
        set problem "$name comes round again"
        break
      }
      dict set in_chain $name $chain
      lappend members $inst
      dict set domains [clock_domain $inst] 1
      incr inversions $link_inversions
      set next [expr {[dict exists $links $name] ? [dict get $links $name] : {}}]
      if {[llength $next] > 1} {
        set problem "$name feeds [llength $next] SCD pins"
        break
      }
      if {[llength $next] == 0} {
        if {$inst ne $end} {
          set problem "it stops at $name, which does not drive scan_out\[$chain\]"
        }
        break
      }
      lassign [lindex $next 0] inst link_inversions
    }
  }
  if {$problem eq "" && $end eq ""} {
    set problem "scan_out\[$chain\] is not driven by a flop"
  }
  if {$problem eq ""} {
    incr complete
  }
  set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
  verdict [expr {$problem eq ""}] "chain $chain: [llength $members] flops from scan_in\[$chain\] to scan_out\[$chain\], [expr {$problem eq "" ? $polarity : $problem}]"
  verdict [expr {[dict keys $domains] eq $expected}] "chain $chain clock: [lsort [dict keys $domains]], $expected expected"
  dict set lengths $chain [llength $members]
  set chain_members($chain) $members
}
verdict [expr {$complete == [llength $chain_clocks]}] "$complete complete chains, [llength $chain_clocks] expected"

# Lengths of the core chains
set core_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_lengths [dict get $lengths $chain]
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict [expr {$shortest > 0 && $longest <= (1.0 + $length_spread) * $shortest}] \
  "core chain lengths $core_lengths, longest within [expr {round(100 * $length_spread)}]% of shortest"

# Pass-through chain
set pass_through {}
foreach inst $scan_flops {
  if {[clock_domain $inst] eq "pt_clk"} {
    lappend pass_through [$inst getName]
  }
}
set last_chain [expr {[llength $chain_clocks] - 1}]
set pass_chain {}
foreach inst $chain_members($last_chain) {
  lappend pass_chain [$inst getName]
}
verdict [expr {[llength $pass_through] == $pass_through_flops && [lsort $pass_chain] eq [lsort $pass_through]}] \
  "chain $last_chain holds [llength $pass_chain] flops, the $pass_through_flops pass-through flops on pt_clk ([llength $pass_through] found)"

# Every scan flop in exactly one chain
set outside {}
foreach inst $scan_flops {
  if {![dict exists $in_chain [$inst getName]] && ![info exists synchronizer([$inst getName])]} {
    lappend outside [$inst getName]
  }
}
verdict [expr {[llength $outside] == 0 && [dict size $in_chain] > 0}] \
  "[dict size $in_chain] of [llength $scan_flops] scan flops in a chain, [llength $outside] outside[examples $outside]"

# Synchronizers
set chained {}
foreach inst $synchronizers {
  if {[dict exists $in_chain [$inst getName]]} {
    lappend chained "[$inst getName] in chain [dict get $in_chain [$inst getName]]"
  }
}
foreach link $bad_links {
  foreach inst $synchronizers {
    if {[string first "(from [$inst getName]/" $link] >= 0} {
      lappend chained "$link"
    }
  }
}
set problems [concat $chained $synchronizer_ends]
verdict [expr {[llength $synchronizers] > 0 && [llength $problems] == 0}] \
  "[llength $synchronizers] synchronizer flops, [llength $problems] in a chain, feeding SCD or driving scan_out[examples $problems]"

if {$failures} {
  puts "scan chain check: $failures failures"
  exit 1
}
puts "scan chain check: all passed"
