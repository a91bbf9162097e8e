# cid_top, functional mode

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name pt_clk -period 10.0 [get_ports pt_clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk pt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The scan enable is low in functional operation, so the scan mux inputs and clock gate test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The SRAM address and mask pins take this limit in place of their Liberty's 0.04 ns, which no cell can drive.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set pass_clock [at_mean_arrival pt_clk]

# Sample stream, west
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core_clock -max 5.6 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]
set_output_delay {*}$core_clock -max 5.6 [get_ports smp_ready]

# Events, east
set_input_delay {*}$core_clock -min 0.0 [get_ports evt_ready]
set_input_delay {*}$core_clock -max 5.0 [get_ports evt_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {evt_valid evt_data*}]

# Register ring, north
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data*}]

# Pass-through bus, west to east
set_input_delay {*}$pass_clock -min 0.0 [get_ports pt_in*]
set_input_delay {*}$pass_clock -max 4.0 [get_ports pt_in*]
set_output_delay {*}$pass_clock -min 0.0 [get_ports pt_out*]
set_output_delay {*}$pass_clock -max 4.0 [get_ports pt_out*]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# Each reset is asynchronous and enters only its two-flop synchronizer, so we bound its wire delay and drop the hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_cells *.sync_stage1*]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Scan ports
# The scan ports carry data only while scan_en is high, and the shift constraints give them their budgets. The
# chain's first SCD and last Q are still timed here, so each port gets the budget of a functional port of its
# clock: 5.0 ns for the core chains, 16 ns for the ring chain and 4.0 ns for the pass-through chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[7]}]
set_input_delay {*}$pass_clock -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$pass_clock -max 4.0 [get_ports {scan_in[8]}]
set_output_delay {*}$pass_clock -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$pass_clock -max 4.0 [get_ports {scan_out[8]}]

# Crossings between the ring and the core
# Requests and acknowledges pass through synchronizers, and the address and data holding registers are stable
# while the request is raised, so each crossing gets a bound of one core period instead of a hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
