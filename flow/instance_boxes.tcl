# Instance boxes of a checkpoint, for the layout picture
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[$inst getName] [$master isBlock] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
