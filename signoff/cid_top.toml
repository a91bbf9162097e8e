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
