# Cell count of each unit, from a synthesis that keeps the hierarchy
yosys -import
source [file join [file dirname [info script]] config.tcl]

set build $::env(BUILD_DIR)
read_liberty -lib $slow_liberty
foreach master $sram_masters {
  read_liberty -lib $build/macros/$master.lib
}
set defines [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]
read_slang --keep-hierarchy {*}$defines --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The flow's generic steps without flattening, then ABC's own delay script
yosys proc
opt_clean
memory -nomap -nowiden -nordff
memory_map
synth -top $design -nofsm -noabc -extra-map +/choices/$adder_map
dfflibmap -liberty $slow_liberty
abc -D $abc_delay_ps -liberty $slow_liberty
opt_clean -purge
tee -o $build/reports/unit_sizes.txt stat -liberty $slow_liberty
