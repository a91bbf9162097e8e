# Writes a copy of a placed database with one fault that the floorplan check must reject
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl
set mutant $::env(MUTANT)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_named {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no instance matches $pattern"
  }
  return [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
}

switch $mutant {
  sync_buffer {
    # A buffer between the two stages of the first synchronizer
    set first [first_named $synchronizer_first_stage]
    set stage_net [[$first findITerm Q] getNet]
    set second_input {}
    foreach iterm [$stage_net getITerms] {
      if {[$iterm isInputSignal]} {
        set second_input $iterm
      }
    }
    # The database refuses to rewire a held net, so the copy releases it first.
    $stage_net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] mutant_sync_buffer]
    set buffered [odb::dbNet_create $block mutant_sync_buffered]
    $second_input disconnect
    $second_input connect $buffered
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[[$second_input getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  stray_pin_buffer {
    # A write pin buffer 40 um along its channel from the pin it drives
    set buffer [first_named ${write_pin_buffer_prefix}_*]
    lassign [$buffer getLocation] x y
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {$x + 40 * $dbu}] $y
  }
  channel_logic {
    # A flop from the band moved beside the first write pin buffer
    set buffer [first_named ${write_pin_buffer_prefix}_*]
    set flop [first_named *sample_write_data*]
    lassign [$buffer getLocation] x y
    $flop setLocation [expr {$x + 10 * $dbu}] $y
  }
  gate_box {
    # An SRAM clock gate whose origin lies west of the channel below u_combiner_q, in the open area, and whose box
    # reaches half its width into the channel
    set gate [first_named *_port*_gate.u_gate]
    set sram_box [[$block findInst u_combiner_q.u_sram] getBBox]
    set core [$block getCoreArea]
    set width [[$gate getMaster] getWidth]
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {[$sram_box xMin] - $width / 2}] [expr {[$core yMin] + round(4 * 2.72 * $dbu)}]
  }
  gate_moved {
    # An SRAM clock gate one site east of where the clock tree stage left it, still FIRM (for the SRAM gate check)
    set gate [first_named *_port*_gate.u_gate]
    set status [$gate getPlacementStatus]
    lassign [$gate getLocation] x y
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {$x + round(0.46 * $dbu)}] $y
    $gate setPlacementStatus $status
  }
  default {
    error "unknown mutant $mutant"
  }
}
write_db $::env(MUTANT_DB)
puts "$mutant: wrote $::env(MUTANT_DB)"
