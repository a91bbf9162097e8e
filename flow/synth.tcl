# Synthesis of cid_top with Yosys
yosys -import
source [file join [file dirname [info script]] config.tcl]

set build $::env(BUILD_DIR)
set banned {}
set listing [open $build/cells/banned.txt]
foreach line [split [string trim [read $listing]] \n] {
  lappend banned -dont_use [lindex $line 0]
}
close $listing

# Cells and macros as black boxes
read_liberty -lib $slow_liberty
foreach master $sram_masters {
  read_liberty -lib $build/macros/$master.lib
}

read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flat, with prefix adders
synth -top $design -flatten -noabc -extra-map +/choices/$adder_map
opt -purge

# Flops, named after the registers they hold, then logic mapped for delay
# Tcl's own rename hides the Yosys command of that name, so it goes through the yosys command.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $slow_liberty {*}$banned
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints
abc -script [file join [file dirname [info script]] abc_delay.script] -liberty $slow_liberty {*}$banned \
  -constr $build/abc.constr -D $core_period_ps
setundef -zero
splitnets -ports
opt_clean -purge

# Ties and feed-throughs
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_2 A X

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $slow_liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
