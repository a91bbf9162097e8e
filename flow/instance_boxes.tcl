# Instance boxes and pin nets of a checkpoint, for the layout picture
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Nets are written by id in three lists, driven, read by data pins and read by clock pins, so that the picture
# can trace the netlist. Macro clock pins carry no USE CLOCK in the SRAM views and are told by name instead.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set driven {}
  set read {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      lappend driven [$net getId]
    } elseif {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [string match clk* [$mterm getName]])} {
      lappend clocks [$net getId]
    } elseif {[$iterm isInputSignal]} {
      lappend read [$net getId]
    }
  }
  set box [$inst getBBox]
  set nets {}
  foreach list [list $driven $read $clocks] {
    lappend nets [expr {[llength $list] ? [join $list ,] : "-"}]
  }
  puts $out "[$inst getName] [$master getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $nets]"
}
close $out
