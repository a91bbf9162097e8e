# Flow settings for cid_top and its 32-lag derivative, by stage

# Kit and views
set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "cid_top"}]
set pdk_dir $::env(PDK_ROOT)/sky130A
set cell_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk_dir/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set slow_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_liberty $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set extraction_rules $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set site unithd
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer sky130_fd_sc_hd__buf_4

# Synthesis
# ABC times only the logic between flops, so its target is the 12.5 ns period less the scan flop's clock-to-output
# and setup (0.6 and 0.5 ns), the 0.375 ns uncertainty, the 6.1 ns that the realignment products gained from
# synthesis to a repaired placement, and the 1.0 ns more that global routing reads. Looser targets save cells
# but lost 0.7 ns of placed slack at 8 ns.
set abc_delay_ps 4000
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 10
set adder_map kogge-stone.v

# Adders
# Kogge-Stone adders only where the reference layout had paths within 0.3 ns of the period at global route. The
# realignment's products and CORDIC missed by up to 0.64 ns there with Brent-Kung adders; elsewhere Brent-Kung
# saved about 5,400 cells at synthesis (58,488 against 63,893 with Kogge-Stone adders throughout).
set fast_adder_units {cid_realign cid_rotator cid_combiner}

# Floorplan
set utilization 0.46
set die_aspect 1.6
set core_margin 10.0
set macro_halo 5.0
set north_row {
  u_sample0    MX
  u_partial0   R0
  u_code       R0
  u_combiner_i R0
}
set south_row {
  u_sample1    R0  u_sample0
  u_partial1   MX  u_partial0
  u_combiner_q MX  u_combiner_i
}
set sample_memories {u_sample0 u_sample1}
set channel_between 60.0
set channel_edge 20.0
set channel_write_edge 40.0
set channel_write_west 60.0
set ring_channel {u_partial0 u_code}
set open_area {u_partial1 u_combiner_q}
set pass_through_pitch 1.36

# Pins, by edge
set pin_layer_vertical met2
set pin_layer_horizontal met3
set west_ports {smp_valid smp_ready smp_data[*]}
set east_ports {evt_valid evt_ready evt_data[*]}
set corridor_ports {pt_in pt_out}
set north_channel_ports {
  u_sample0  {scan_in[*]}
  u_partial0 {clk rst_n pt_clk scan_en ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
  u_code     {scan_out[*]}
}

# Scan
set synchronizer_first_stage {*.sync_stage1*}
set scan_enable_group 100

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met4_strap_offset 13.8
set met5_strap_width 3.2
set met5_strap_pitch 68.0
set met5_strap_offset 17.0

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4
set top_supply_layer met5

# Placement
set place_density 0.60
set place_timing_driven 1
# Port groups judged against a margin at placement (the port path check) carry that margin into the placer's own
# budgets, and their capture registers stand beside the logic that feeds them.
set placement_port_margin 1.0
set capture_reach 50.0
set capture_slack 1.0
set pass_through_inset 30.0
set repair_margin 10
set pt_repeater_cell sky130_fd_sc_hd__buf_12
set pt_repeater_count 3
set pt_repeater_first 120.0
set write_pins {din0 addr0 wmask0 csb0 web0}
set write_pin_buffer sky130_fd_sc_hd__buf_4
set write_pin_buffer_prefix write_pin_buffer
set write_pin_reach 12.0

# Spare cells
# Each cluster holds the cells below and a tie cell of its own, and keeps the clearance from the macro halos, the
# channel blockages and the core edge.
set spare_prefix spare_
set spare_cluster {
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor2_2
  sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__mux2_1
}
set spare_clearance 10.0

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_8
set setup_margin 0.05
set hold_margin 0.05
set hold_buffer_percent 20
set sram_setup_margin 0.5
set sram_hold_margin 0.1

# Routing
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_end_iteration 64

# Fill
set filler_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
