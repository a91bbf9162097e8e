# Worst slack of each clock at every corner, with one SDC read on the package's netlist
source [file join [file dirname [info script]] handoff_corners.tcl]

# The three corners together, as the hand-off SDC was written
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  read_corner_liberty $corner 1
}
read_physical_views
read_verilog $package/$design.v
link_design $design
foreach corner [dict keys $corners] {
  read_corner_spef $corner 1
}

set ::clock_tree_built 1
read_constraints $::env(SDC)

foreach corner [dict keys $corners] {
  foreach clock [clock_names] {
    foreach {check name} {max setup min hold} {
      puts [format "SLACK %-13s %-6s %-9s %9s" $corner $name $clock [worst_slack $check $clock $corner]]
    }
  }
}
