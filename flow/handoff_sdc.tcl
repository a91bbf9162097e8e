# Constraints of one mode at one corner for the hand-off, with the port delays' reference registers written out
source [file join [file dirname [info script]] handoff_corners.tcl]

set mode $::env(MODE)
set corner [session_corner]
read_package_corner $corner $mode

# The port delays' reference pins are written as plain pin names, so the file needs no procedure from outside the
# package.
write_sdc -no_timestamp -digits 4 $package/$design.$mode.$corner.sdc
