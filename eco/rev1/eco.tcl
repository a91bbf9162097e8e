# Layout revision 1 on release 1.1's layout: CONFIG bits 15:8 read 1, STATUS bit 2 reads evt_valid
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(ECO_BASE_DB)
read_timing_views
apply_stage_rules
set block [ord::get_db_block]

# Incremental routing
# The router records the edits from here on and routes only the nets that they touch. Settings as in the base.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.2 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Queries
# Every object the change needs is found by name or by structure, and the stage stops if one is missing.
set read_flops {}
foreach bit {2 8} {
  dict set read_flops $bit [must_find Inst "core_ack_rdata\\\[$bit\\\]_reg"]
}
set select_config [must_find Net u_registers.select_config]
set select_status [must_find Net u_registers.select_status]
set select_config_flop [must_find Inst u_registers.select_config_reg]
set select_status_flop [must_find Inst u_registers.select_status_reg]

# The port evt_valid is driven through the flow's port buffer, so the event-pending signal is taken at the
# register's output, ahead of that buffer.
set evt_valid_flop [must_find Inst evt_valid_reg]
set evt_valid [[$evt_valid_flop findITerm Q] getNet]
set port_net [[must_find BTerm evt_valid] getNet]
set hops 0
set net $port_net
while {$net ne $evt_valid} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [master_kind $driver] ni {buf clkbuf} || [incr hops] > 4} {
    error "ECO: the port evt_valid is not driven from evt_valid_reg through buffers"
  }
  set net [[$driver findITerm A] getNet]
}

# Read-word load
# The read-value flops load the read word when the register answer is taken. Synthesis computes that condition
# once as a nor3 beside an or3 of the same three inputs (its complement), both in the D cones of the two flops.
# The nor3_1 drives a buffer that carries the load to the read word, and the new logic takes its copy there.
set pairs {}
set cone_2 [d_cone [dict get $read_flops 2] 8]
set cone_8 [d_cone [dict get $read_flops 8] 8]
dict for {name inst} $cone_8 {
  if {[master_kind $inst] ne "or3" || ![dict exists $cone_2 $name]} continue
  set inputs [input_nets $inst]
  set first [$block findNet [lindex $inputs 0]]
  foreach iterm [$first getITerms] {
    set other [$iterm getInst]
    if {[master_kind $other] eq "nor3" && [input_nets $other] eq $inputs} {
      lappend pairs [list $inst $other]
    }
  }
}
if {[llength $pairs] != 1} {
  error "ECO: expected one or3/nor3 pair for the read-word load in the read-value flops' D cones, found [llength $pairs]"
}
lassign [lindex $pairs 0] load_complement_gate load_gate
set load_copies [buffered_copies [output_net $load_gate]]
if {[llength $load_copies] == 0} {
  error "ECO: the read-word load [[output_net $load_gate] getName] drives no buffer"
}
puts "read-word load: [[output_net $load_gate] getName] ([$load_gate getName], beside [$load_complement_gate getName]),\
  buffered as [join [lmap net $load_copies {$net getName}] {, }]"

# New cells
# Each new cell goes into the fill nearest its target, and only that fill comes out. The read logic stands
# beside its flop, and the event branch gets an inverter every fifth of its run, in pairs, so that no wire
# of it is longer than about 250 um (one buf_2 over the whole run read 1.56 ns of slew at ss in a trial).
set gate_2 [new_cell eco_status_bit2 a31o_1 [inst_centre [dict get $read_flops 2]]]
set gate_8 [new_cell eco_config_bit8 a21o_1 [inst_centre [dict get $read_flops 8]]]

# The select registers are sdfxtp_1 cells about 250 um from the read-value flops. Their outputs read 1.06 and
# 1.42 ns of slew at ss with the new gates on the same nets in a trial, so each gets a buffer of its own beside
# the register.
set select_copies {}
foreach {name flop net} [list config $select_config_flop $select_config status $select_status_flop $select_status] {
  set buffer [new_cell eco_select_${name}_buffer buf_4 [inst_centre $flop]]
  set copy [new_net eco_select_$name]
  connect_pin $buffer A $net
  connect_pin $buffer X $copy
  dict set select_copies $name $copy
}

lassign [inst_centre $evt_valid_flop] start_x start_y
lassign [inst_centre $gate_2] end_x end_y
set branch_net $evt_valid
foreach stage {1 2 3 4} {
  set fraction [expr {$stage / 5.0}]
  set target [list [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
    [expr {round($start_y + $fraction * ($end_y - $start_y))}]]
  set inverter [new_cell eco_evt_inverter_$stage inv_4 $target]
  set next [new_net eco_evt_branch_$stage]
  connect_pin $inverter A $branch_net
  connect_pin $inverter Y $next
  set branch_net $next
}

# STATUS bit 2
# D = D_old | (load & select_status & evt_valid). The new term is 0 outside the register answer, where D_old
# holds the flop's other loads, and within it D_old is the read word, so this is the RTL's OR in the read word.
set flop [dict get $read_flops 2]
set target [inst_centre $gate_2]
set d_old [[$flop findITerm D] getNet]
connect_pin $gate_2 A1 [nearest_copy $load_copies $target]
connect_pin $gate_2 A2 [dict get $select_copies status]
connect_pin $gate_2 A3 $branch_net
connect_pin $gate_2 B1 $d_old
set status_d [new_net eco_status_bit2_d]
connect_pin $gate_2 X $status_d
connect_pin $flop D $status_d

# CONFIG bit 8
# D = D_old | (load & select_config)
set flop [dict get $read_flops 8]
set target [inst_centre $gate_8]
set d_old [[$flop findITerm D] getNet]
connect_pin $gate_8 A1 [nearest_copy $load_copies $target]
connect_pin $gate_8 A2 [dict get $select_copies config]
connect_pin $gate_8 B1 $d_old
set config_d [new_net eco_config_bit8_d]
connect_pin $gate_8 X $config_d
connect_pin $flop D $config_d

# Spare cluster beside the register block
# Thirteen gates and a tie cell of the base's make-up, at the mean of the read-value flops, numbered after the
# base's clusters. Inputs take the cluster's tie-low net and outputs stay open.
set clusters [lsort -integer [lmap name [dict keys [spare_clusters]] {scan $name %d}]]
set cluster [format %02d [expr {[lindex $clusters end] + 1}]]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match {core_ack_rdata*_reg} [$inst getName]]} continue
  lassign [inst_centre $inst] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set cluster_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set tie [new_cell ${spare_prefix}${cluster}_tie [lindex $tie_cell 0] $cluster_centre]
set tie_net [new_net ${spare_prefix}${cluster}_low]
connect_pin $tie [lindex $tie_cell 2] $tie_net
set masters [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $spare_cluster]
set members [list $tie]
set position 0
foreach master $masters {
  regsub {^sky130_fd_sc_hd__} $master {} kind
  set inst [new_cell ${spare_prefix}${cluster}_$position $kind $cluster_centre]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $inst [[$iterm getMTerm] getName] $tie_net
    }
  }
  lappend members $inst
  incr position
}

legalise_new_cells ECO_FILL_

connect_supplies
foreach inst $members {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Nets to route again
# Only the nets whose pins changed lose their wires, the tie net of the new cluster has none yet.
set rerouted {}
foreach edit $edits {
  lassign $edit inst pin old new
  foreach name [list $old $new] {
    if {$name ne "-"} {
      dict set rerouted $name 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_stage 14_eco_edit

# Routing
# A net that breaks an antenna rule gets a diode beside each gate that the check names, and is routed again.
global_route -end_incremental
set route_arguments [list -droute_end_iter $route_end_iteration -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.txt]
  puts "ECO: antenna violations after routing, round $round: $violations"
  if {$violations == 0} break
  global_route -start_incremental
  foreach violation [antenna_violations $reports/eco_antennas_$round.txt] {
    lassign $violation net_name pin_name
    set inst [must_find Inst [file dirname $pin_name]]
    set diode [new_cell eco_antenna_diode_[incr diodes] $diode_cell [inst_centre $inst]]
    connect_pin $diode DIODE [must_find Net $net_name]
    dict set rerouted $net_name 1
    set wire [[must_find Net $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  legalise_new_cells ECO_FILL_${round}_
  global_route -end_incremental
  detailed_route {*}$route_arguments
}
if {$violations} {
  error "ECO: $violations antenna violations after three rounds of diodes"
}
write_edit_reports $rerouted
connect_supplies
save_stage 14_eco
write_final_views
