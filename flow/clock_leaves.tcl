# Clock-tree leaves and their roots, for the stages that move a register's clock pin to another leaf
# (flow/clock_tree.tcl, flow/route_repair.tcl). Sourced after common.tcl, with timing set up.

# What clocks a leaf net: the first driver above it that is not a clock buffer or inverter (a clock gate, or
# a port), by its master and input nets, and the number of inverters on the way. A register may move only to a
# leaf of the same root: a leaf below another clock gate has another enable.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkinv_\d+$} $master]} {
      incr inversions
    }
    if {![regexp {__(clkbuf|clkinv)_\d+$} $master]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
      return [list $master [lsort $inputs] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock root found above [$net getName]"
}
# Register leaves: clock buffer outputs that drive flops, each as {net x y arrival root}, the arrival at the
# buffer's output (latest, rising).
proc register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[string match *df* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y [get_property [get_pins [$inst getName]/X] arrival_max_rise] [clock_root $net]]
        break
      }
    }
  }
  return $leaves
}
