# Worst slew on each net that the revision routed again, at one corner, on a sign-off extraction. In the base
# (NEW_NETS_ABSENT set) the revision's new nets are listed as absent.
source [file join [file dirname [info script]] timing_session.tcl]

set handle [open $::env(CHANGED_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
if {[llength $names] == 0} {
  error "no net listed in $::env(CHANGED_NETS)"
}

set output [open $::env(SLEW_OUT) w]
set worst_net ""
set worst 0.0
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0 && [info exists ::env(NEW_NETS_ABSENT)]} {
    puts $output [format "SLEW %-14s %-28s %6s" $corner $name absent]
    continue
  }
  if {[llength $net] == 0} {
    error "net $name is not in $::env(TIMING_DB)"
  }
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [get_property $pin $property])}]
    }
  }
  set line [format "SLEW %-14s %-28s %6.3f" $corner $name $slew]
  puts $line
  puts $output $line
  if {$slew > $worst} {
    set worst $slew
    set worst_net $name
  }
}
set line [format "WORST %-14s %-28s %6.3f" $corner $worst_net $worst]
puts $line
puts $output $line
close $output
