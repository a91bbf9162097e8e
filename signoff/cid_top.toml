# Sign-off set-up of the flat level cid_top
include = "signoff/cid_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cid_top/1_synth.v"
odb = "build/cid_top/final.odb"
gds = "build/cid_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_top.shift.sdc"]

# Port budgets in the other mode. In shift the functional ports keep their functional budgets, and in func
# the scan ports get their chains' clocks with no delay, so that every port is constrained in both modes.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "pt_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pt_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# SRAMs, with the antenna values that the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cid_top/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cid_top/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
