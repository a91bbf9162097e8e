# Places of the SRAM clock gates and of the clock buffers that feed them, and the SRAM clock pins' slew at tt
# Prints one PLACE line per cell (instance, master, orientation, origin in um, placement status). With CHECK_SPEF
# it also reads the typical views and the extracted wires and prints one SLEW line per SRAM clock pin, and fails
# on a pin over slew_limit. It fails when a pin has no gate of its own, a gate no buffer, or a cell is not FIRM.
# The Makefile compares the PLACE lines of the clock tree stage's database with those of the final one.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl
set slew_limit 0.150

# The cell of the given master pattern that drives the net, or ""
proc driver_of {net pattern} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
set cells 0
set pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk0 clk1} {
    lappend pins "[$inst getName]/$pin_name"
    set gate [driver_of [[$inst findITerm $pin_name] getNet] *__sdlclkp_*]
    if {$gate eq ""} {
      puts "FAIL [$inst getName]/$pin_name is not driven by a clock gate"
      incr failures
      continue
    }
    set buffer [driver_of [[$gate findITerm CLK] getNet] *__clkbuf_*]
    if {$buffer eq ""} {
      puts "FAIL [$gate getName] ([$inst getName]/$pin_name) is not fed by a clock buffer"
      incr failures
      continue
    }
    foreach cell [list $gate $buffer] {
      lassign [lmap value [$cell getLocation] {format %.3f [ord::dbu_to_microns $value]}] x y
      puts "PLACE [$cell getName] [[$cell getMaster] getName] [$cell getOrient] $x $y [$cell getPlacementStatus]"
      if {[$cell getPlacementStatus] ne "FIRM"} {
        puts "FAIL [$cell getName] is [$cell getPlacementStatus], not FIRM"
        incr failures
      }
      incr cells
    }
  }
}
puts "SRAM clock gates and buffers: $cells cells for [llength $pins] clock pins"

if {[info exists ::env(CHECK_SPEF)]} {
  set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach master $sram_masters {
    read_liberty $::env(BUILD_DIR)/macros/$master.lib
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/cid_top.func.sdc
  foreach pin_name $pins {
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
      puts "FAIL $pin_name: no slew"
      incr failures
      continue
    }
    set verdict [expr {$slew <= $slew_limit ? "PASS" : "FAIL"}]
    puts [format "SLEW %s %.3f ns at tt (limit %.3f) %s" $pin_name $slew $slew_limit $verdict]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

if {$failures} {
  error "$failures SRAM clock gate findings"
}
