# Carrier-ID burst detector, 32-lag derivative: the specification's limits for the block cid_top_l32.
# Every target is cid_top's; only the lag count and the outline differ. The requirements' estimate of about
# 36,000 cells is for the planned 32 lags, and `cells` is twice that, as for cid_top.
kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.5

# Functional clocks, mutually asynchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "pt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample stream, west
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Events, east
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# Pass-through bus, west to east
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Sustained rate: one snippet every 640 cycles
[[goal]]
figure = "bench_snippet_cycles"
max = 640

# Pass-through latency: exactly two cycles
[[goal]]
figure = "bench_min_pt_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_pt_latency_cycles"
max = 2

# Outline: a 1.6:1 die; its area at 46% starting utilization joins at the derivative's freeze
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.599
max = 1.601

# Workload power: revision 2's recovered budget holds for the derivative too
[[goal]]
figure = "power_mw"
max = 100.0
