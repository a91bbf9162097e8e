# Instances and their signal connections of one stage, as a table for cell_breakdown.py
# DUMP_DB is a stage database, or DUMP_NETLIST a synthesized netlist read with the cell and macro LEFs.
set_thread_count 2
set pdk_cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  read_lef $pdk_cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $pdk_cells/lef/sky130_fd_sc_hd.lef
  foreach lef [glob $::env(DUMP_MACROS)/*.lef] {
    read_lef $lef
  }
  read_verilog $::env(DUMP_NETLIST)
  link_design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cid_top"}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(DUMP_OUT) w]

foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $table [join [list master [$master getName] [format %.4f $area]] \t]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  puts $table [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $table [join [list inst [$inst getName] [$master getName] [format %.4f $area]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $table [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [[$iterm getNet] getName]] \t]
  }
}
close $table
puts "dumped [llength [$block getInsts]] instances to $::env(DUMP_OUT)"
