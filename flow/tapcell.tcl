# Well taps
source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan

tapcell -tapcell_master $tap_cell -distance $tap_distance -tap_prefix tap_
connect_supplies

report_stage_timing tapcell
save_stage 3_tapcell
