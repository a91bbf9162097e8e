# Equivalence of two cid_rotator versions, registers paired by name
yosys -import
source [file join [file dirname [info script]] .. .. flow elaborate.tcl]

set build $::env(EQUIV_DIR)

proc lines_of {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [string trim $text] \n]
}

proc verdict {line} {
  global build
  set channel [open $build/verdict.txt w]
  puts $channel $line
  close $channel
  exit 0
}

foreach name {before after} {
  design -reset
  elaborate cid_rotator [list $build/$name/cid_sine_table.sv $build/$name/cid_rotator.sv] --threads 1
  check -assert
  tee -q -o $build/$name.registers.txt select -list t:\$*dff* %x:+\[Q\] t:\$*dff* %d
  yosys rename cid_rotator $name
  design -stash $name
}

set registers(before) [lsort [lines_of $build/before.registers.txt]]
set registers(after) [lsort [lines_of $build/after.registers.txt]]
if {$registers(before) ne $registers(after)} {
  verdict "FAIL: the register names differ: [llength $registers(before)] before, [llength $registers(after)] after"
}

design -reset
design -copy-from before -as before before
design -copy-from after -as after after

# Identical cones merged first, as in the revision proof
equiv_make before after equiv
hierarchy -top equiv
opt_merge
equiv_simple -seq 1
equiv_induct -seq 1
tee -q -o $build/equiv_status.txt equiv_status
set status [join [lines_of $build/equiv_status.txt] \n]
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  verdict "FAIL: no equiv_status summary, see $build/equiv_status.txt"
}
if {$unproven > 0 || $proven == 0} {
  set points [regexp -all -inline {Unproven \$equiv [^\n]*} $status]
  verdict "FAIL: $unproven of [expr {$proven + $unproven}] points unproven, first [lrange $points 0 3]"
}
verdict "PASS: $proven points proved equal, [llength $registers(before)] registers paired by name"
