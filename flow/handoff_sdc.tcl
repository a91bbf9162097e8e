# Constraints of one mode for the hand-off, with the port delays' reference registers written out
source [file join [file dirname [info script]] handoff_corners.tcl]

set mode $::env(MODE)
read_db $package/$design.odb

# All three corners are loaded, so that at_mean_arrival picks the register nearest the mean clock arrival at
# every corner. One file serves the chip top at each corner, whereas sign-off reads the SDC once per corner and
# may pick another register at each.
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  read_corner_liberty $corner 1
  read_corner_spef $corner 1
}

# With the tree counted as built, the port delays take their reference pins, which write_sdc gives as plain pin
# names, so the written file needs no procedure from outside the package.
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $package/$design.$mode.sdc
