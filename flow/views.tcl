# Hand-off views of the routed block at one corner, and the LEF abstract with the slow corner
source [file join [file dirname [info script]] common.tcl]

set corners {
  slow    {ss_100C_1v60 max}
  typical {tt_025C_1v80 nom}
  fast    {ff_n40C_1v95 min}
}
set corner $::env(CORNER)
if {![dict exists $corners $corner]} {
  error "CORNER is '$corner', not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] library_corner rc_corner
set views $build/views
file mkdir $views

read_db $::env(VIEWS_DB)

# Abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Timing views
# Only this corner's Liberty is loaded. With several corners in one session the model takes the slow corner's
# clock-to-output at every corner, which would hide hold misses at the chip top.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$library_corner.lib
foreach master $sram_masters {
  read_liberty $build/macros/$master.lib
}

# Extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Timing model
set ::clock_tree_built 1
read_constraints $views/$design.model.sdc
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Model repairs
# The Liberty writer writes the supplies as plain inputs and leaves the area attribute open. We edit the text,
# and stop if an edit finds nothing, which would mean that the writer has changed. The ports are buses, so pin
# names carry no escapes; an escaped bracket (evt_data\[0\], as per-bit ports were written) stops the run.
set handle [open $model]
set text [read $handle]
close $handle
if {[regexp {\\[][]} $text]} {
  error "escaped brackets in the pin names of $model"
}
set repairs {}
lappend repairs area [regsub {(\n *area : [0-9.]+) *\n} $text "\\1;\n" text]
regexp {\n *nom_voltage *: *([0-9.]+);} $text -> voltage
foreach {net type level} [list $power_net primary_power $voltage $ground_net primary_ground 0.0] {
  set pin "    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set pg_pin "    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
  lappend repairs $net [expr {[string first $pin $text] >= 0}]
  set text [string map [list $pin $pg_pin] $text]
  lappend repairs voltage_map [regsub {(\n *nom_voltage *: *[0-9.]+;)} $text "\\1\n  voltage_map ($net, $level);" text]
}
foreach {repair count} $repairs {
  if {$count == 0} {
    error "model repair '$repair' found nothing to edit in $model"
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
