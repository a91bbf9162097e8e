# Worst slack of each clock at one corner, with one SDC read on the package's netlist
source [file join [file dirname [info script]] handoff_corners.tcl]

set corner [session_corner]

# One corner in the session, as the hand-off SDC of this corner was written
read_corner_liberty $corner
read_physical_views
read_verilog $package/$design.v
link_design $design
read_corner_spef $corner

set ::clock_tree_built 1
read_constraints $::env(SDC)

foreach clock [clock_names] {
  foreach {check name} {max setup min hold} {
    puts [format "SLACK %-13s %-6s %-9s %9s" $corner $name $clock [worst_slack $check $clock]]
  }
}
