# Timing of one mode at one corner, with the worst paths of each clock and of each port group
source [file join [file dirname [info script]] handoff_corners.tcl]

set mode $::env(MODE)
set corner [session_corner]
read_package_corner $corner $mode

set folder $package/reports/timing/$mode/$corner
file mkdir $folder

# Worst slack of each clock
set handle [open $folder/summary.txt w]
foreach clock [clock_names] {
  foreach {check name} {max setup min hold} {
    puts $handle [format "%-6s %-13s %-6s %-9s %9s" $mode $corner $name $clock [worst_slack $check $clock]]
  }
}
close $handle

proc heading {file text} {
  set handle [open $file a]
  puts $handle "\n# $text\n"
  close $handle
}

# Paths of each clock, then from and to each port group
# The clock ports are left out of the groups, because the paths from a clock port are all the paths of its clock.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {check name} {max setup min hold} {
  set file $folder/$name.rpt
  close [open $file w]
  set options [list -path_delay $check -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3]

  heading $file "$name, $mode mode at $corner: worst paths of each clock"
  report_checks {*}$options -group_path_count 5 >> $file

  foreach prefix {smp_ evt_ ring_ pt_ scan_} {
    foreach {side ports} [list from $inputs to $outputs] {
      set group {}
      foreach port $ports {
        if {[string match $prefix* [get_full_name $port]]} {
          lappend group $port
        }
      }
      if {![llength $group]} continue
      heading $file "$name, $mode mode at $corner: worst paths $side the ${prefix}* ports"
      report_checks {*}$options -group_path_count 3 -$side $group >> $file
    }
  }
}
