# One corner's timing on a sign-off extraction: the database, Liberty, parasitics and the functional SDC
source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(CORNER)
read_db $::env(TIMING_DB)
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $build/macros/$master.lib
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_constraints $func_sdc
