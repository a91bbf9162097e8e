# Floorplan: outline, macro rows, channels, rows and pins
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
apply_stage_rules
read_constraints $func_sdc
check_constraints floorplan

# Supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
connect_supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [ord::dbu_to_microns $value] }

# Starting utilization
# The synthesized cells and the macros, before taps, scan and repair, fill 46% of the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
  puts "cell area $cell_area um2 from synthesis, replaced by CELL_AREA $::env(CELL_AREA)"
  set cell_area $::env(CELL_AREA)
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Outline
# The die is 1.6 times as wide as it is tall, and the core is the die less the margin rounded up to whole sites
# and rows. We solve the quadratic for the die height, then round the core to whole rows and sites.
set row_height 2.72
set site_width 0.46
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set a $die_aspect
set die_height [expr {(2*$margin_x + 2*$a*$margin_y + sqrt((2*$margin_x + 2*$a*$margin_y)**2 - 4*$a*(4*$margin_x*$margin_y - $core_target))) / (2*$a)}]
set core_height [expr {round(($die_height - 2*$margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($a * ($core_height + 2*$margin_y) - 2*$margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2*$margin_x}]
set die_height [expr {$core_height + 2*$margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "outline: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_left $core_bottom]
puts [format "starting utilization %.2f%% = (cells %.0f + macros %.0f um2) / core %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area [expr {$core_width * $core_height}]]

# Routing tracks of the kit
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macro rows
# Macros are found by their wrapper's instance name. North macros sit below the core's top edge and south
# macros above its bottom edge, each with the band-facing edge on a row boundary. The sample memories keep
# wider channels on the die edge and the west side for their write pins.
proc sram_of {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_sram]
  if {$inst eq "NULL"} {
    error "no SRAM instance $wrapper.u_sram"
  }
  return $inst
}
proc size_of {wrapper} {
  set master [[sram_of $wrapper] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set row_width 0.0
set wrappers {}
foreach {wrapper orientation} $north_row {
  lappend wrappers $wrapper
  set row_width [expr {$row_width + [lindex [size_of $wrapper] 0]}]
}
set gaps [expr {[llength $wrappers] - 1}]
set spare [expr {$core_width - $channel_write_west - $channel_edge - $row_width}]
set channel [expr {floor($spare / $gaps / $site_width) * $site_width}]
if {$channel < $channel_between} {
  error [format "the north row needs %.1f um more core width for %.0f um channels" [expr {$gaps * ($channel_between - $channel)}] $channel_between]
}
puts [format "north row: channels of %.2f um between macros" $channel]

set x [expr {$core_left + $channel_write_west}]
foreach {wrapper orientation} $north_row {
  lassign [size_of $wrapper] width height
  set edge [expr {$wrapper in $sample_memories ? $channel_write_edge : $channel_edge}]
  set y [expr {$core_bottom + floor(($core_top - $edge - $height - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [[sram_of $wrapper] getName] -location [list $x $y] -orientation $orientation -exact
  set macro_x($wrapper) $x
  set x [expr {$x + $width + $channel}]
}
foreach {wrapper orientation above} $south_row {
  lassign [size_of $wrapper] width height
  set edge [expr {$wrapper in $sample_memories ? $channel_write_edge : $channel_edge}]
  set top [expr {$core_bottom + ceil(($edge + $height) / $row_height) * $row_height}]
  place_macro -macro_name [[sram_of $wrapper] getName] -location [list $macro_x($above) [expr {$top - $height}]] -orientation $orientation -exact
}

set macros [check_macros]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-14s %-34s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The logic band lies between the rows
proc box_of {wrapper} {
  set box [[sram_of $wrapper] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set band_bottom $core_bottom
foreach {wrapper orientation above} $south_row {
  set band_bottom [expr {max($band_bottom, [lindex [box_of $wrapper] 3] + $macro_halo)}]
}
set band_top $core_top
foreach {wrapper orientation} $north_row {
  set band_top [expr {min($band_top, [lindex [box_of $wrapper] 1] - $macro_halo)}]
}
puts [format "logic band: y from %.2f to %.2f um (%.2f um)" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

# Rows
# Rows under the macros and their halos go, and so do row pieces too short to hold a tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $tap_distance}]

# Channel blockages
# The placer would fill the channels around the macros with logic and crowd their routing, so they get soft
# blockages, which still admit repair buffers. The channel above the ring node and the open south area stay free.
lassign [box_of [lindex $ring_channel 0]] - - ring_left
lassign [box_of [lindex $ring_channel 1]] ring_right
create_blockage -soft -region [list $core_left $band_top $ring_left $core_top]
create_blockage -soft -region [list $ring_right $band_top $core_right $core_top]
set open_left [lindex [box_of [lindex $open_area 0]] 2]
set open_right [lindex [box_of [lindex $open_area 1]] 0]
create_blockage -soft -region [list $core_left $core_bottom $open_left $band_bottom]
create_blockage -soft -region [list $open_right $core_bottom $core_right $band_bottom]

# Pins
# West and east pins stand on met3 tracks and north pins on met2 tracks, in bit order from the bottom or the west.
proc place_port_column {ports x start pitch layer} {
  set y $start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}
proc place_port_row {ports start pitch layer} {
  set x $start
  set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $top] -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc bits_in_order {base} {
  set bits {}
  foreach port [get_ports $base*] {
    if {[regexp "^$base\\\[(\\d+)\\\]\$" [get_full_name $port] -> bit]} {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$base\[$bit\]"
  }
  return $names
}
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[string match {*\[\*\]} $pattern]} {
      lappend names {*}[bits_in_order [string range $pattern 0 end-3]]
    } else {
      lappend names $pattern
    }
  }
  return $names
}

# The corridor runs along the band's south side, with pt_in[i] and pt_out[i] on the same track.
set met3_pitch 0.68
set corridor_bottom [expr {ceil(($band_bottom + 2.0 - 0.34) / $met3_pitch) * $met3_pitch + 0.34}]
set corridor_top [place_port_column [bits_in_order [lindex $corridor_ports 0]] 0 $corridor_bottom $pass_through_pitch $pin_layer_horizontal]
place_port_column [bits_in_order [lindex $corridor_ports 1]] $die_width $corridor_bottom $pass_through_pitch $pin_layer_horizontal
puts [format "pass-through corridor: y from %.2f to %.2f um" $corridor_bottom $corridor_top]

set stream_bottom [expr {$corridor_top + 10 * $met3_pitch}]
place_port_column [expand_ports $west_ports] 0 $stream_bottom [expr {4 * $met3_pitch}] $pin_layer_horizontal
place_port_column [expand_ports $east_ports] $die_width $stream_bottom [expr {4 * $met3_pitch}] $pin_layer_horizontal

# North pins are centred in the channel east of the named macro and run down it to the band.
set met2_pitch 0.46
set north_pitch [expr {4 * $met2_pitch}]
foreach {wrapper ports} $north_channel_ports {
  set names [expand_ports $ports]
  set west_edge [expr {[lindex [box_of $wrapper] 2] + $macro_halo}]
  set index [lsearch -exact $wrappers $wrapper]
  set east_edge [expr {[lindex [box_of [lindex $wrappers [expr {$index + 1}]]] 0] - $macro_halo}]
  set span [expr {([llength $names] - 1) * $north_pitch}]
  if {$span > $east_edge - $west_edge} {
    error "[llength $names] pins do not fit in the channel east of $wrapper"
  }
  set start [expr {floor((($west_edge + $east_edge - $span) / 2 - 0.23) / $met2_pitch) * $met2_pitch + 0.23}]
  place_port_row $names $start $north_pitch $pin_layer_vertical
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# SRAM pins held to the SDC's transition limit
set listing [open $build/macros/limited_pins.txt]
set limited [split [string trim [read $listing]] \n]
close $listing
set pins [open $build/sram_slew_pins.txt w]
foreach inst $macros {
  foreach entry $limited {
    lassign $entry master bus
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
        puts $pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
close $pins

report_stage_timing floorplan
save_stage 2_floorplan
