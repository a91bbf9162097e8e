# Netlists of the hand-off, with and without supply pins
source [file join [file dirname [info script]] common.tcl]

set package $::env(HANDOFF_DIR)
read_db $package/$design.odb
write_verilog -include_pwr_gnd $package/$design.pg.v
write_verilog $package/$design.v
