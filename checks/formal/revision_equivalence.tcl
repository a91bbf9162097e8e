# Equivalence of two layout revisions' RTL but for CONFIG bits 15:8
yosys -import

set build $::env(EQUIV_DIR)
set revisions [list before $::env(BEFORE_ROOT) $::env(BEFORE_FILES) after $::env(AFTER_ROOT) $::env(AFTER_FILES)]
set number(before) $::env(BEFORE_NUMBER)
set number(after) $::env(AFTER_NUMBER)
set cut_bits {8 9 10 11 12 13 14 15}
set reasons {}

source [file join [file dirname [info script]] .. .. flow elaborate.tcl]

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

proc first_of {items} {
  set shown [join [lrange $items 0 5] {, }]
  if {[llength $items] > 6} { append shown " and [expr {[llength $items] - 6}] more" }
  return $shown
}

proc proved {left right {selection read} {assumptions {}}} {
  global build
  tee -o $build/sat.txt sat -timeout 120 {*}$assumptions -prove $left $right {*}$selection
  set text [join [lines_of $build/sat.txt] \n]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} { return 1 }
  if {[string match "*SAT proof finished - model found: FAIL!*" $text]} { return 0 }
  verdict "FAIL: sat gave no verdict on $left = $right, see $build/sat.txt"
}

proc selected {args} {
  global build
  tee -q -o $build/selected.txt select -list {*}$args
  return [lmap item [lines_of $build/selected.txt] {regsub {^[^/]*/} $item {}}]
}

# A clock gate that passes its clock unchanged
set open_gate $build/open_gate.v
set channel [open $open_gate w]
puts $channel "module cid_proof_open_gate (input CLK, input GATE, input SCE, output GCLK);\n  assign GCLK = CLK;\nendmodule"
close $channel

# Both revisions, flat, arrays as registers
# The SRAM macros and the clock gate cell stay black boxes, read from the bench models' port lists.
foreach {name root files} $revisions {
  design -reset
  read_verilog -lib tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
  read_verilog -lib -sv checks/models/sky130_fd_sc_hd__sdlclkp_4.v
  set paths {}
  foreach file $files {
    lappend paths $root/$file
  }
  elaborate cid_top $paths --threads 1

  # Undefined values, such as the reads past the end of a 24-word array, are zero in both revisions, as
  # synthesis makes them.
  setundef -zero -undriven
  check -assert

  # SRAM port clocks
  # A gate on an SRAM clock pin is taken as open from here on, so that the macro's pins compare with an ungated
  # revision's. Whether each gate is open whenever its port is selected is proved on its own below. The wires of
  # the gate's instance are hidden, because they would give the enable's register more names than in the ungated
  # revision.
  set gates($name) {}
  foreach sram [selected t:sky130_sram_*] {
    foreach port {0 1} {
      set gate [selected c:$sram %ci1:+\[clk$port\] %ci1:+\[GCLK\] t:sky130_fd_sc_hd__sdlclkp_4 %i]
      if {[llength $gate] == 1} {
        lappend gates($name) $sram $port [lindex $gate 0]
      }
    }
  }
  design -save $name.gated
  if {[llength $gates($name)]} {
    read_verilog $open_gate
    chtype -set cid_proof_open_gate {*}[lmap {sram port gate} $gates($name) {string cat c:$gate}]
    flatten
    hierarchy -top cid_top
    yosys rename -hide {*}[lmap {sram port gate} $gates($name) {string cat w:[regsub {\.[^.]*$} $gate {}].*}]
    opt_clean
  }

  tee -q -o $build/$name.registers.txt select -list t:\$*dff* t:\$*latch* %u %x:+\[Q\] t:\$*dff* t:\$*latch* %u %d
  design -save $name
}

# Same registers in both
set registers(before) [lsort [lines_of $build/before.registers.txt]]
set registers(after) [lsort [lines_of $build/after.registers.txt]]
if {$registers(before) ne $registers(after)} {
  set only_before {}
  set only_after {}
  foreach register $registers(before) {
    if {[lsearch -exact -sorted $registers(after) $register] < 0} { lappend only_before $register }
  }
  foreach register $registers(after) {
    if {[lsearch -exact -sorted $registers(before) $register] < 0} { lappend only_after $register }
  }
  lappend reasons "registers only in revision $number(before): [first_of $only_before],\
only in revision $number(after): [first_of $only_after]"
}

# Whole block with the read value's bits 15:8 cut
# The cut bits become one shared input and the black boxes' pins become ports. clk2fflogic turns every clock,
# gated or not, into data, so that a register moved to another clock or edge does not match.
foreach name {before after} {
  design -load $name
  splitnets -format __ w:u_registers.read_value
  set cut_wires {}
  foreach bit $cut_bits {
    lappend cut_wires w:u_registers.read_value_${bit}_
  }
  expose -input {*}$cut_wires
  tee -q -o $build/$name.cut.txt select -count i:u_registers.read_value_*
  set cut_count [lindex [lines_of $build/$name.cut.txt] end]
  if {$cut_count ne "8 objects."} {
    verdict "FAIL: the cut of the read value's bits 15:8 in revision $number($name) left $cut_count, not 8 inputs"
  }
  expose -evert t:sky130_*
  clk2fflogic
  opt_clean
  yosys rename cid_top $name
  design -stash $name.cut
}
design -reset
design -copy-from before.cut -as before before
design -copy-from after.cut -as after after

# Register correspondence by name
# Structural merging first takes the two copies of every identical cone down to one. Without it, equiv_simple
# took 688 s here, most of it comparing two copies of the same arithmetic.
equiv_make before after equiv
hierarchy -top equiv
opt_merge
equiv_simple -seq 1
equiv_induct -seq 1
tee -q -o $build/equiv_status.txt equiv_status
set status [lines_of $build/equiv_status.txt]
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} [join $status \n] -> proven unproven]} {
  verdict "FAIL: no equiv_status summary, see $build/equiv_status.txt"
}
if {$proven == 0} {
  lappend reasons "no equivalence point proved"
}

# Unproven points by name
# Every point reads its inputs through the other points' merged values, so the unproven ones are where a
# difference starts, not everything it reaches.
set points {}
foreach line $status {
  if {[regexp {Unproven \$equiv \S+: (.*)$} $line -> pair]} {
    set words [split [string trim $pair] " "]
    regsub {_gold$} [lindex $words 0] {} point
    regsub {^\\} $point {} point
    if {[regexp {^\[\d+\]$} [lindex $words 1]]} { append point [lindex $words 1] }
    if {![string match {$*} $point] && $point ni $points} { lappend points $point }
  }
}
if {$unproven > 0} {
  lappend reasons "[expr {$unproven == 1 ? "1 point" : "$unproven points"}] unproven outside the read value's\
bits 15:8, where the difference starts: [first_of $points]"
}

# Read value cone, combinational
# Registers and black-box outputs become inputs. The registers themselves are deleted, because the ones marked
# keep would stay behind unconnected, and sat has no combinational model for a flip-flop. Each revision is taken
# twice, with the CONFIG select register tied to 1 and to 0, so that the read value with CONFIG selected can be
# compared with the value of the same inputs without it.
foreach name {before after} {
  design -load $name
  expose -evert t:sky130_*
  expose -evert-dff
  delete t:\$*dff*
  delete -output w:*
  expose w:u_registers.read_value
  yosys cd cid_top
  yosys rename u_registers.read_value read_value
  yosys cd ..
  opt_clean
  tee -q -o $build/$name.inputs.txt select -list i:*
  set inputs($name) [lsort [lines_of $build/$name.inputs.txt]]
  if {[lsearch -exact $inputs($name) cid_top/u_registers.select_config.q] < 0} {
    lappend reasons "no CONFIG select register in revision $number($name)"
    verdict "FAIL: revision $number(after) differs from revision $number(before) beyond CONFIG bits 15:8:\
[join $reasons {; }]"
  }
  foreach {state value} {on 1'b1 off 1'b0} {
    design -save cone
    delete -input w:u_registers.select_config.q
    connect -set u_registers.select_config.q $value
    check -assert
    yosys rename cid_top ${name}_$state
    design -stash ${name}_$state
    design -load cone
  }
}

# Inputs by name
# The cone's inputs take the names of the registers that drive them, and a change elsewhere can move a name, so
# a mismatch is reported instead of compared.
set read_differences {}
if {$inputs(before) ne $inputs(after)} {
  lappend read_differences "the read value's inputs are not the same registers"
} else {
  design -reset
  foreach module {before_on after_on before_off after_off} {
    design -copy-from $module -as $module $module
  }
  miter -equiv -flatten -make_outputs before_on after_on on
  miter -equiv -flatten -make_outputs before_off after_off off
  miter -equiv -flatten -make_outputs on off read
  hierarchy -top read

  # The four copies share every cone that does not see the CONFIG select. Without the merge, sat ran past 20
  # minutes on bit 14, comparing two copies of the same logic.
  opt_merge
  opt_clean
  yosys cd read
  yosys rename gold_gold_read_value before_on
  yosys rename gold_gate_read_value after_on
  yosys rename gate_gold_read_value before_off
  yosys rename gate_gate_read_value after_off
  yosys cd ..

  # Bit by bit
  # Without CONFIG the two are equal, and with it too outside bits 15:8. Within them each revision's own
  # number is ORed onto the value without CONFIG.
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![proved before_off\[$bit\] after_off\[$bit\]]} {
      lappend read_differences "read value bit $bit without CONFIG selected"
    }
    set field [expr {$bit - 8}]
    if {$bit in $cut_bits} {
      foreach name {before after} {
        if {($number($name) >> $field) & 1} { set expected 1'b1 } else { set expected before_off\[$bit\] }
        if {![proved ${name}_on\[$bit\] $expected]} {
          lappend read_differences "read value bit $bit of revision $number($name) with CONFIG selected"
        }
      }
    } elseif {![proved before_on\[$bit\] after_on\[$bit\]]} {
      lappend read_differences "read value bit $bit with CONFIG selected"
    }
  }
}
if {$read_differences ne {}} {
  lappend reasons [first_of $read_differences]
}

# SRAM clock gates against the port selects
# A gate must be open in every cycle in which its port's csb is low, so that the macro sees an edge wherever the
# ungated revision's port is selected; without an edge a port acts as deselected. It must also be shut whenever
# the port is deselected and SCE is low, or the power that the gate is for is not saved, which no bench sees. A gate is open when GATE or SCE
# is high, so csb low with SCE low must give GATE high. A port whose csb is tied high needs no edge. The proof is
# combinational with the registers as inputs, and it leaves out the gate cell itself, the timing of its latch and
# the macro's holding its outputs while unclocked.
set gated_ports 0
set idle_ports 0
foreach name {before after} {
  if {![llength $gates($name)]} continue
  design -load $name.gated
  expose -evert t:sky130_*
  expose -evert-dff
  delete t:\$*dff*
  delete -output w:*
  foreach {sram port gate} $gates($name) {
    expose w:$sram.csb$port w:$gate.GATE w:$gate.SCE
  }
  opt_clean
  foreach {sram port gate} $gates($name) {
    set select $sram.csb$port
    if {[proved $select 1'b1 cid_top]} {
      if {[proved $gate.GATE 1'b0 cid_top [list -set $gate.SCE 1'b0]]} {
        incr idle_ports
      } else {
        lappend reasons "the clock gate of $sram port $port in revision $number($name) can open although the port\
is never selected"
      }
    } elseif {![proved $gate.GATE 1'b1 cid_top [list -set $select 1'b0 -set $gate.SCE 1'b0]]} {
      lappend reasons "the clock gate of $sram port $port in revision $number($name) can be shut while the port\
is selected"
    } elseif {![proved $gate.GATE 1'b0 cid_top [list -set $select 1'b1 -set $gate.SCE 1'b0]]} {
      lappend reasons "the clock gate of $sram port $port in revision $number($name) can stay open while the port\
is deselected"
    } else {
      incr gated_ports
    }
  }
}

# Verdict
if {$reasons eq {}} {
  set gate_note ""
  if {$gated_ports + $idle_ports} {
    set gate_note ", and every SRAM clock gate open exactly when its port is selected or SCE is high\
($gated_ports ports, and $idle_ports more never selected)"
  }
  verdict "PASS: revision $number(after) equals revision $number(before) but for CONFIG bits 15:8:\
$proven equivalence points ([llength $registers(before)] registers, every output) proved with the read value's\
bits 15:8 cut, and the read value equal in all 32 bits unless CONFIG is selected, when bits 15:8 are the other\
fields' bits ORed with $number(before) and $number(after)$gate_note"
}
verdict "FAIL: revision $number(after) differs from revision $number(before) beyond CONFIG bits 15:8:\
[join $reasons {; }]"
