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

source [file join [file dirname [info script]] elaborate.tcl]
elaborate $design $::env(RTL_FILES)

# Generic synthesis, flat, with prefix adders
# SYNTH_MAPPING=area keeps Yosys's own Brent-Kung adders (57 prefix nodes in 9 levels at 32 bits, against
# Kogge-Stone's 129 in 5) and leaves the slow paths to the layout's timing repair.
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : "unit"}]
if {$mapping ni {delay delay_unsized area unit}} {
  error "SYNTH_MAPPING is $mapping, not delay, delay_unsized, area or unit"
}
set adders [expr {[info exists ::env(SYNTH_ADDERS)] ? $::env(SYNTH_ADDERS) : "kogge-stone"}]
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

# By unit, a gate maps for delay when it lies in the fan-in of a register of a timing unit (or of cid_top itself)
# or of an SRAM, found by tracing back through gates to the registers, macros and ports. Flattening has merged the
# units, and the adders and multipliers that techmap builds carry neither the unit's name nor its source file.
if {$mapping eq "unit"} {
  set gates {$_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_ $_NOT_ $_BUF_
    $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
  set names {}
  foreach unit $timing_units {
    if {$unit eq ""} {
      lappend names {c:*} {c:*.*} %d
    } else {
      lappend names "c:$unit.*"
    }
  }
  yosys select -set timing_names {*}$names
  yosys select -set timing_ends @timing_names {t:sky130_fd_sc_hd__*df*} %i {t:sky130_sram_*} %u
  yosys select -set timing_logic @timing_ends %ci1 "%ci*:+[join $gates ,]" {t:$_*_} %i
  tee -o $build/reports/synth_mapping.txt select -count {t:$_*_}
  tee -a $build/reports/synth_mapping.txt select -count @timing_ends
  tee -a $build/reports/synth_mapping.txt select -count @timing_logic
  abc -script [abc_script $timing_script] -liberty $slow_liberty {*}$banned -constr $build/abc.constr @timing_logic
  abc -script [abc_script area] -liberty $slow_liberty {*}$banned -constr $build/abc.constr
} else {
  abc -script [abc_script $mapping] -liberty $slow_liberty {*}$banned -constr $build/abc.constr
}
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
