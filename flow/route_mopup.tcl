# Slew, capacitance and fanout mop-up on the repaired layout's own extraction
# The repair after routing times the nets that it changes without wires (the tool warns EST-0027). In the release
# build it sized a nand4_1 up to a nand4_2 and moved it 12 um, and the a22oi_1 driving one of its inputs then read
# 1.005 ns at the slow corner once routed (limit 0.75). This stage reads the extraction of the repaired layout
# (flow/extract_spef.tcl, in a session of its own), runs repair_design on it, and routes again only the nets whose
# pins changed. It does not repair timing.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_edit.tcl]
set ::clock_tree_built 1
open_stage 12_route_repair corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_spef -corner slow $build/route_mopup.spef
read_spef -corner fast $build/route_mopup.spef
read_constraints $func_sdc
report_stage_timing route_mopup_before
tee -quiet -variable misses {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
puts "electrical misses before the mop-up, on the extracted wires:\n$misses"

set snapshot [layout_snapshot]
global_route -start_incremental
# No margin, as in the repair stage: a net that the repair makes has no wire in its view.
repair_design -slew_margin 0 -cap_margin 0
report_stage_timing route_mopup_after

set changed [legalise_changed $snapshot]
reroute_changed $snapshot $changed route_mopup
save_stage 13_route_mopup
