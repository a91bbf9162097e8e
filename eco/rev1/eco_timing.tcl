# Slack of the paths that the revision touches, at one corner, on a sign-off extraction
source [file join [file dirname [info script]] timing_session.tcl]

# One line a path: what, check, slack
proc slack_line {handle label check args} {
  set path [lindex [find_timing_paths -path_delay $check {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $check path for $label at $::corner"
  }
  set line [format "SLACK %-14s %-28s %-5s %8.3f" $::corner $label $check [get_property $path slack]]
  puts $line
  puts $handle $line
}

set handle [open $::env(TIMING_OUT) w]
foreach bit {2 8} {
  set pin [get_pins "core_ack_rdata\\\[$bit\\\]_reg/D"]
  slack_line $handle "core_ack_rdata\[$bit\]/D" max -to $pin
  slack_line $handle "core_ack_rdata\[$bit\]/D" min -to $pin
}
slack_line $handle "evt_valid port" max -to [get_ports evt_valid]
slack_line $handle "evt_valid port" min -to [get_ports evt_valid]
set branch [get_nets -quiet eco_evt_branch_4]
if {[llength $branch]} {
  slack_line $handle "evt_valid branch" max -through $branch
  slack_line $handle "evt_valid branch" min -through $branch
}
close $handle
