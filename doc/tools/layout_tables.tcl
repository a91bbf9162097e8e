# Tables of the integration notes, read from a database of cid_top: signal pins, their moves against an older layout, supply pins or spare clusters
set database $::env(DB)
set section $::env(SECTION)
set document [expr {[info exists ::env(DOC)] ? $::env(DOC) : ""}]

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc number {value} {
  set text [format %.2f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}
proc whole {value} {
  set text [format %d $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# RST table from a header row and data rows
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] {RULE} $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set column 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $column] $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Signal pins
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Port groups of a block, each with its pins sorted by bit: bit, place along the edge, edge, layer, direction,
# width and depth
proc signal_pins {block} {
  set die [$block getDieArea]
  set groups {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "[$bterm getName] has [llength $boxes] pin shapes, where one is expected"
    }
    set box [lindex $boxes 0]
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set edge [edge_of $box $die]
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set width [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
    set depth [expr {$edge in {west east} ? [$box getDX] : [$box getDY]}]
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    dict lappend groups $name [list $bit $along $edge [[$box getTechLayer] getName] $direction $width $depth]
  }
  dict for {name pins} $groups {
    dict set groups $name [lsort -integer -index 0 $pins]
  }
  return $groups
}

proc port_label {name pins} {
  if {[llength $pins] == 1} {
    return "``$name``"
  }
  return "``$name\[[lindex $pins end 0]:[lindex $pins 0 0]\]``"
}

proc pin_tables {} {
  global block die
  set edges {}
  dict for {name pins} [signal_pins $block] {
    lassign [lindex $pins 0] low first edge layer direction width depth
    lassign [lindex $pins end] high last
    foreach pin $pins {
      if {[lrange $pin 2 6] ne [list $edge $layer $direction $width $depth]} {
        error "the pins of $name differ in edge, layer, direction or size"
      }
    }
    set pitch ""
    if {[llength $pins] > 1} {
      set step [expr {[lindex $pins 1 1] - $first}]
      set previous ""
      foreach pin $pins {
        if {$previous ne "" && [lindex $pin 1] - $previous != $step} {
          set step ""
          break
        }
        set previous [lindex $pin 1]
      }
      set pitch uneven
      if {$step ne ""} {
        set pitch [number [microns [expr {abs($step)}]]]
      }
    }
    set row [list [port_label $name $pins] $direction $layer [number [microns $first]]]
    lappend row {*}[expr {[llength $pins] > 1 ? [list [number [microns $last]] $pitch] : [list "" ""]}]
    dict lappend edges $edge [list [expr {min($first, $last)}] $row [list $layer [microns $width] [microns $depth]]]
  }

  set text {}
  foreach edge {west north east south inside} {
    if {![dict exists $edges $edge]} continue
    set rows [lsort -integer -index 0 [dict get $edges $edge]]
    set shapes [lsort -unique [lmap row $rows {lindex $row 2}]]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set fixed [dict get [list west "x = 0" east "x = [number [microns [$die xMax]]] um" \
      north "y = [number [microns [$die yMax]]] um" south "y = 0" inside "inside the die"] $edge]
    set title "[string totitle $edge] edge, $fixed"
    lappend text $title [string repeat ~ [string length $title]] ""
    foreach shape $shapes {
      lassign $shape layer width depth
      lappend text "Pins on $layer are [format %.2f $width] um wide along the edge and reach [format %.2f $depth] um into the die."
    }
    lappend text "" [table [list Port Dir Layer "Bit 0 at $axis (um)" "Top bit at $axis (um)" "Pitch (um)"] \
      [lmap row $rows {lindex $row 1}]] ""
  }
  return [join [lrange $text 0 end-1] \n]
}

# Pin moves against an older layout
# OLD_DB names the older database. Ports are matched by name, and a port that only one layout has stops the table.
proc pin_changes {} {
  global block die
  if {![file isfile $::env(OLD_DB)]} {
    error "no database $::env(OLD_DB)"
  }
  set older [odb::dbDatabase_create]
  odb::read_db $older $::env(OLD_DB)
  set old_block [[$older getChip] getBlock]
  set old_die [$old_block getDieArea]

  set rows {}
  foreach {label box old_box} [list die $die $old_die core [$block getCoreArea] [$old_block getCoreArea]] {
    set size {box {format "%s x %s at (%s, %s)" [number [microns [$box dx]]] [number [microns [$box dy]]] \
      [number [microns [$box xMin]]] [number [microns [$box yMin]]]}}
    lappend rows [list $label [apply $size $old_box] [apply $size $box]]
  }
  lappend rows [list "east edge, x" [number [microns [$old_die xMax]]] [number [microns [$die xMax]]]]
  lappend rows [list "north edge, y" [number [microns [$old_die yMax]]] [number [microns [$die yMax]]]]
  set text [list [table [list "Outline (um)" Old New] $rows] ""]

  set new_groups [signal_pins $block]
  set old_groups [signal_pins $old_block]
  foreach name [dict keys $old_groups] {
    if {![dict exists $new_groups $name]} {
      error "port $name is in $::env(OLD_DB) only"
    }
  }
  set order {west 0 north 1 east 2 south 3 inside 4}
  set rows {}
  dict for {name pins} $new_groups {
    if {![dict exists $old_groups $name]} {
      error "port $name is not in $::env(OLD_DB)"
    }
    set old_pins [dict get $old_groups $name]
    if {[lmap pin $old_pins {lindex $pin 0}] ne [lmap pin $pins {lindex $pin 0}]} {
      error "the bits of $name differ between the two layouts"
    }
    set edge [lindex $pins 0 2]
    set old_edge [lindex $old_pins 0 2]
    set edge_text [expr {$edge eq $old_edge ? $edge : "$edge, was $old_edge"}]
    set cells [list [port_label $name $pins] $edge_text [expr {$edge in {west east} ? "y" : "x"}]]
    lappend cells [number [microns [lindex $old_pins 0 1]]] [number [microns [lindex $pins 0 1]]]
    if {[llength $pins] > 1} {
      lappend cells [number [microns [lindex $old_pins end 1]]] [number [microns [lindex $pins end 1]]]
    } else {
      lappend cells "" ""
    }
    set moved ""
    if {$edge eq $old_edge} {
      set moved [number [microns [expr {[lindex $pins 0 1] - [lindex $old_pins 0 1]}]]]
    }
    lappend cells $moved
    set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    lappend rows [list [expr {[dict get $order $edge] * 100000000 + $low}] $cells]
  }
  set rows [lmap row [lsort -integer -index 0 $rows] {lindex $row 1}]
  lappend text [table [list Port Edge Axis "Bit 0, old (um)" "Bit 0, new (um)" "Top bit, old (um)" "Top bit, new (um)" \
    "Moved (um)"] $rows]
  return [join $text \n]
}

# Supply pins
proc supply_tables {} {
  global block die
  set straps {}
  set pieces {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set net [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set spanning {}
    foreach box $boxes {
      if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend spanning $box
      }
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$box in $spanning} {
        dict lappend straps [list $net $layer [$box getDY]] $y
        continue
      }
      set covered 0
      foreach strap $spanning {
        if {[$box yMin] >= [$strap yMin] && [$box yMax] <= [$strap yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        dict lappend pieces [list $net $layer $y] [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {![dict size $straps]} {
    error "the database has no supply pin that spans the die"
  }

  set rows {}
  dict for {key heights} $straps {
    lassign $key net layer width
    set heights [lsort -integer $heights]
    set steps [lsort -unique [lmap low [lrange $heights 0 end-1] high [lrange $heights 1 end] {expr {$high - $low}}]]
    set pitch uneven
    if {[llength $steps] == 1} {
      set pitch [number [microns $steps]]
    }
    lappend rows [list "``$net``" $layer [llength $heights] [number [microns $width]] \
      [number [microns [lindex $heights 0]]] [number [microns [lindex $heights end]]] $pitch]
  }
  set rows [lsort -index 0 $rows]
  set text [list [table [list Net Layer Straps "Width (um)" "Lowest centre y (um)" "Highest centre y (um)" "Pitch (um)"] $rows]]

  if {[dict size $pieces]} {
    set rows {}
    foreach key [lsort -index 2 -integer [dict keys $pieces]] {
      lassign $key net layer y
      set spans [lmap span [lsort -integer -index 0 [dict get $pieces $key]] {
        format "%s to %s" [number [microns [lindex $span 0]]] [number [microns [lindex $span 1]]]
      }]
      lappend rows [list "``$net``" $layer [number [microns $y]] [join $spans ", "]]
    }
    lappend text "" "Pieces of the same pins that do not reach the die edge:" "" \
      [table [list Net Layer "Centre y (um)" "x from and to (um)"] $rows]
  }
  return [join $text \n]
}

# Spare clusters
proc spare_table {} {
  global block
  set clusters {}
  set kinds {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    dict lappend clusters [scan $cluster %d] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr kinds [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {![dict size $clusters]} {
    error "the database has no spare cells"
  }
  set count [dict size $clusters]

  set rows {}
  set total 0
  foreach kind [lsort [dict keys $kinds]] {
    set cells [dict get $kinds $kind]
    lappend rows [list "``$kind``" [format %g [expr {double($cells) / $count}]] [whole $cells]]
    incr total $cells
  }
  lappend rows [list total [format %g [expr {double($total) / $count}]] [whole $total]]
  set text [list [table [list Cell "Per cluster" Total] $rows] "" \
    "The [whole $total] cells in [whole $count] clusters take [number $area] um2." ""]

  # Where they stand
  # Hundreds of clusters make a table of each one too long for the notes, so the centres are counted in strips
  # 500 um wide across the die. The build's reports/spare_cells.txt lists every spare cell.
  set strip 500
  set strips {}
  set widest 0
  set tallest 0
  foreach cluster [dict keys $clusters] {
    set cells [dict get $clusters $cluster]
    set left [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
    set right [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
    set top [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
    set widest [expr {max($widest, $right - $left)}]
    set tallest [expr {max($tallest, $top - $bottom)}]
    set x [microns [expr {($left + $right) / 2}]]
    set y [microns [expr {($bottom + $top) / 2}]]
    dict lappend strips [expr {int($x / $strip)}] $y
  }
  set numbers [lsort -integer [dict keys $clusters]]
  lappend text "Clusters run from ``[format spare_%02d [lindex $numbers 0]]`` to\
    ``[format spare_%02d [lindex $numbers end]]``," "and the cells of one cluster spread over at most\
    [format %.1f [microns $widest]] um in x and [format %.1f [microns $tallest]] um in y." ""

  set rows {}
  foreach index [lsort -integer [dict keys $strips]] {
    set heights [dict get $strips $index]
    lappend rows [list "[whole [expr {$index * $strip}]] to [whole [expr {($index + 1) * $strip}]]" \
      [llength $heights] [number [tcl::mathfunc::min {*}$heights]] [number [tcl::mathfunc::max {*}$heights]]]
  }
  lappend text [table [list "Centre x (um)" Clusters "Lowest centre y (um)" "Highest centre y (um)"] $rows]
  return [join $text \n]
}

set maker [dict get {pins pin_tables pin_changes pin_changes supply supply_tables spares spare_table} $section]
set text [$maker]

# Into the document
# The tables replace what stands between the section's two comment lines, and the rest is left as it is.
if {$document eq ""} {
  puts $text
  exit
}
set handle [open $document]
set lines [split [read -nonewline $handle] \n]
close $handle
set start [lsearch -exact $lines ".. generated: $section"]
set end [lsearch -exact -start [expr {$start + 1}] $lines ".. end of generated"]
if {$start < 0 || $end < 0} {
  error "$document has no place for the $section tables"
}
set lines [concat [lrange $lines 0 $start] [list ""] [split $text \n] [list ""] [lrange $lines $end end]]
set handle [open $document w]
puts $handle [join $lines \n]
close $handle
puts "$section tables from $database written into $document"
