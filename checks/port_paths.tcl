# Port paths at placement with ideal clocks: each port group's worst setup slack against its margin
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
read_timing_views
apply_stage_rules
estimate_parasitics -placement
set sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : $func_sdc}]
read_constraints $sdc

# Groups
# The margin applies to the groups whose first or last register sits behind logic. The pass-through ports feed
# and leave registers directly, so their slack is reported only.
set margin 1.0
set groups {
  smp_in  input  {smp_valid smp_data*}          1
  smp_out output {smp_ready}                    1
  evt_in  input  {evt_ready}                    1
  evt_out output {evt_valid evt_data*}          1
  ring_in  input  {ring_in_valid ring_in_data*} 1
  ring_out output {ring_out_valid ring_out_data*} 1
  pt_in   input  {pt_in*}                       0
  pt_out  output {pt_out*}                      0
}

set failures 0
foreach {group direction pattern judged} $groups {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    puts "FAIL $group: no port matches $pattern"
    incr failures
    continue
  }
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -path_delay max -from $ports -group_path_count 1 -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay max -to $ports -group_path_count 1 -sort_by_slack] 0]
  }
  if {$path eq ""} {
    puts "FAIL $group: no timed path"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-8s %8.3f ns  %s -> %s" $group $slack $start $end]
  if {$judged && $slack < $margin} {
    puts "FAIL $line (margin $margin ns)"
    incr failures
  } elseif {$judged} {
    puts "PASS $line"
  } else {
    puts "INFO $line"
  }
}

if {$failures} {
  error "$failures port groups under the margin or without a path"
}
puts "port paths: every judged group has $margin ns to spare with ideal clocks"
