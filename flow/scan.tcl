# Scan flops: every register except the synchronizer stages becomes its scan twin, with scan_en on SCE
# The twin has more pins than the flop, so the database can't swap masters. We replace each instance under its
# own name and keep its connections and placement region. Until the chains are stitched, each SCD takes the
# flop's own Q, so that no input floats and every endpoint stays constrained.
source [file join [file dirname [info script]] common.tcl]
open_stage 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
# Synchronizer stages stay plain flops: the first stage by its register name, the second as the flop that
# takes the first stage's output directly.
set kept {}
foreach inst [$block getInsts] {
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    lappend kept $inst
  }
}
foreach first $kept {
  foreach sink [[[$first findITerm Q] getNet] getITerms] {
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [string match *__df* [[$next getMaster] getName]] && $next ni $kept} {
      lappend kept $next
    }
  }
}

set swapped 0
set scan_flops {}
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df\w+)_(\d+)$} $master -> kind drive] || $inst in $kept} continue
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL" || ![is_approved [$twin getName]]} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  lappend scan_flops $scan_flop
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
if {[llength $missing]} {
  error "[llength $missing] flops have no approved scan twin, for example [lrange $missing 0 4]"
}

# Clock gates of the enable flops
# Synthesis ties SCE low on the gates that it adds for enable flops. Each joins the scan enable groups below, so
# that it opens in shift as the RTL's own gates do, whose SCE is on scan_en already.
set tied_gates {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SCE]
  set net [$enable_pin getNet]
  if {$net eq $scan_enable} continue
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$driver ne "[lindex $tie_cell 0]/[lindex $tie_cell 2]"} {
    error "clock gate [$inst getName] has SCE on [expr {$net eq "NULL" ? "no net" : [$net getName]}], neither scan_en\
      nor a tie-low net"
  }
  $enable_pin disconnect
  lappend tied_gates $inst
}

# Scan enable distribution
# scan_en reaches every scan flop. Repair would estimate a net that large again after every change to one of its
# flops, so each group of flops in name order, which keeps a register's bits together, gets its own buffer.
set ordered {}
foreach inst [concat $scan_flops $tied_gates] {
  lappend ordered [list [$inst getName] $inst]
}
set ordered [lsort -dictionary -index 0 $ordered]
set buffer_master [$db findMaster $port_buffer]
set groups 0
for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_group} {
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$groups]
  set net [odb::dbNet_create $block scan_enable_$groups]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  foreach entry [lrange $ordered $first [expr {$first + $scan_enable_group - 1}]] {
    [[lindex $entry 1] findITerm SCE] connect $net
  }
  incr groups
}

set names {}
foreach inst $kept {
  lappend names [$inst getName]
}
puts "scan flops: $swapped swapped, $groups scan enable buffers, [llength $tied_gates] clock gates taken off tie-low,\
  [llength $kept] synchronizer flops kept: [lsort $names]"
connect_supplies

report_stage_timing scan
save_stage 5_scan
