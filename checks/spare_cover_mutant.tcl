# Writes a copy of a layout without the spare clusters near one register's D driver, which the cover check must
# reject on that register
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Register and driver
# The first register of the register block by name, so that the copy is the same for every build of one netlist.
set names {}
foreach inst [$block getInsts] {
  if {[string match u_registers.* [$inst getName]] && [regexp {__s?df\w+_\d+$} [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort $names]
if {![llength $names]} {
  error "no register of u_registers in $::env(CHECK_DB)"
}
set register [$block findInst [lindex $names 0]]
set driver {}
foreach iterm [[[$register findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  error "[$register getName] has no D driver"
}
lassign [$driver getAvgXY] found driver_x driver_y

# Clusters within twice the reach go, tie nets last
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\\d+|tie)\$" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set removed {}
dict for {cluster insts} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set distance [expr {abs($sum_x / [llength $insts] - $driver_x) + abs($sum_y / [llength $insts] - $driver_y)}]
  if {$distance > 2 * $reach} continue
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  lappend removed $spare_prefix$cluster
}
if {![llength $removed]} {
  error "no spare cluster within [expr {2 * $::env(SPARE_REACH)}] um of [$register getName]'s D driver"
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]] && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed [llength $removed] clusters near [$register getName]'s D driver: $removed"
write_db $::env(MUTANT_DB)
