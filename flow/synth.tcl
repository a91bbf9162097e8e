# Synthesis of the level with Yosys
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

source [file join [file dirname [info script]] elaborate.tcl]
set defines [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]
elaborate $design $::env(RTL_FILES) {*}$defines

# Generic synthesis, flat, with prefix adders
# Yosys's own adders are Brent-Kung (57 prefix nodes in 9 levels at 32 bits, against Kogge-Stone's 129 in 5).
# With mixed adders, the units' adders are told apart by the source file that their src attribute names.
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : "delay_unsized"}]
if {$mapping ni {delay delay_unsized area}} {
  error "SYNTH_MAPPING is $mapping, not delay, delay_unsized or area"
}
set adders [expr {[info exists ::env(SYNTH_ADDERS)] ? $::env(SYNTH_ADDERS) : "mixed"}]
if {$adders ni {kogge-stone brent-kung mixed}} {
  error "SYNTH_ADDERS is $adders, not kogge-stone, brent-kung or mixed"
}
if {$mapping eq "area" || $adders eq "brent-kung"} {
  synth -top $design -flatten -nofsm -noabc
} elseif {$adders eq "mixed"} {
  synth -top $design -flatten -nofsm -noabc -run :fine
  set selection {}
  foreach unit $fast_adder_units {
    lappend selection "a:src=*/$unit.sv:*"
  }
  yosys select -set fast_adders {*}$selection
  yosys select -set fast_adders @fast_adders {t:$alu} %i
  tee -o $build/reports/synth_adders.txt select -count {t:$alu}
  tee -a $build/reports/synth_adders.txt select -count @fast_adders
  techmap @fast_adders
  techmap -map +/choices/$adder_map {t:$lcu}
  synth -top $design -flatten -nofsm -noabc -run fine:
} else {
  synth -top $design -flatten -nofsm -noabc -extra-map +/choices/$adder_map
}
opt -purge

# Flops, named after the registers they hold, then logic mapped
# Tcl's own rename hides the Yosys command of that name, so it goes through the yosys command.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Clock gates for the enable flops
# The enable flop has no approved scan twin, so flops that share a clock and an enable get one clock gate in place
# of a multiplexer each. A gate has the area of two mux2_1 (22.52 against 11.26 um2). In the workload it draws
# about 2.2 uW on its clock, while each flop that it stops saves about 3.1 uW and each multiplexer almost nothing.
# From three flops on, a gate saves area, and power unless its enable is high in most cycles, so smaller groups
# keep their multiplexers. SCE is tied low here and taken to scan_en by the scan stage.
# Registers that feed an SRAM input pin or sit on a port path keep their multiplexers. A gate delays their clock
# against the SRAM clock and the port registers' mean, and the layout cannot win it back (hold repair runs into the
# write pin buffers, and the port registers moved out of the mean). Their enables are unmapped first, so that
# clockgate finds no enable on them.
select -set sram_registers t:sky130_sram_* %ci1 %ci1 {t:$_*DFF*} %i
select -set input_registers w:smp_valid w:smp_data w:evt_ready w:ring_in_valid w:ring_in_data w:pt_in %u %u %u %u %u \
  %coe* %co1 {t:$_*DFF*} %i
select -set output_registers w:smp_ready w:evt_valid w:evt_data w:ring_out_valid w:ring_out_data w:pt_out \
  %u %u %u %u %u %cie* %ci1 {t:$_*DFF*} %i
dffunmap -ce-only @sram_registers @input_registers @output_registers %u %u
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3

# Gate names
# Each gate is named after the first register that it clocks, e.g. u_realign.shadow_freq_clock_gate.
set listing $build/clock_gates.txt
select -write $listing {c:$auto$clockgate*}
set handle [open $listing]
set gates [split [string trim [read $handle]] \n]
close $handle
set groups {}
foreach gate $gates {
  set gate [lindex [split $gate /] 1]
  select -write $listing c:$gate %co:+\[GCLK\] %co:+\[C\] {t:$_*DFF*} %i
  set handle [open $listing]
  set flops [lmap flop [split [string trim [read $handle]] \n] {lindex [split $flop /] 1}]
  close $handle
  lappend groups [list [lindex [lsort -dictionary $flops] 0] $gate]
}
yosys cd $design
foreach group [lsort -dictionary -index 0 $groups] {
  lassign $group flop gate
  set name [regsub {(\[\d+\])?_reg$} $flop {}]_clock_gate
  if {[info exists taken($name)]} {
    set name ${name}_[incr taken($name)]
  } else {
    set taken($name) 0
  }
  yosys rename $gate $name
}
yosys cd ..
log "clock gates added: [llength $gates]"

dfflibmap -liberty $slow_liberty {*}$banned
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints

# Logic mapping
# Yosys fills in {D} only in its built-in scripts and passes a script file on unchanged, so we write a copy with the
# target in place of every {D}.
proc abc_script {name} {
  global build abc_delay_ps
  set source [open [file join [file dirname [info script]] abc_$name.script]]
  set script [string map [list "{D}" "-D $abc_delay_ps"] [read $source]]
  close $source
  set copy [open $build/abc_$name.script w]
  puts -nonewline $copy $script
  close $copy
  return $build/abc_$name.script
}

abc -script [abc_script $mapping] -liberty $slow_liberty {*}$banned -constr $build/abc.constr
setundef -zero
# Internal buses are split into bits; ports stay buses, as the RTL declares them.
splitnets
opt_clean -purge

# Ties and feed-throughs
hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_2 A X
# insbuf visits the feed-throughs in an order that changes from run to run, and so names their buffers
# differently (one run in five here). Each buffer is named after the net it drives and the design is sorted, so
# that the netlist's names and order repeat exactly.
autoname {c:$auto$insbuf*}
sort

check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $slow_liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
