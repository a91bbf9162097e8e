# Prints the sign-off feed points: both ends of every met5 strap that runs from the west to the east die edge
source [file join [file dirname [info script]] config.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net_name [list $power_net $ground_net] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      set half [expr {([$box yMax] - [$box yMin]) / 2.0}]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set west [ord::dbu_to_microns [expr {round([$box xMin] + $half)}]]
      set east [ord::dbu_to_microns [expr {round([$box xMax] - $half)}]]
      lappend points [list $y [format {["met5", %g, %g], ["met5", %g, %g],} $west $y $east $y]]
    }
  }
  if {![llength $points]} {
    error "no met5 strap of $net_name spans the die"
  }
  puts "sources.$net_name = \["
  foreach point [lsort -real -index 0 $points] {
    puts "  [lindex $point 1]"
  }
  puts "\]"
}
