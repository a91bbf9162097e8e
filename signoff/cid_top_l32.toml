# Sign-off set-up of the flat level cid_top_l32, the 32-lag derivative
include = "signoff/cid_top_l32.limits.toml"
design = "designs/cid_top_l32.json"
patience = 4

[files]
synth = "build/cid_top_l32/1_synth.v"
odb = "build/cid_top_l32/final.odb"
gds = "build/cid_top_l32/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_top.shift.sdc"]

# Port budgets in the other mode. In shift the functional ports keep their functional budgets, and in func
# the scan ports get at least the budget of a functional port of their chain's clock.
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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM address and mask pins
# Their Liberty limit of 0.04 ns is below what any cell can drive, so they are held to the 0.75 ns of the SDC's
# set_max_transition instead.
[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the OpenRAM views give addr0, addr1 and wmask0 a max transition of 0.04 ns, which no sky130hd cell can drive into the macro pin; the flow and the SDC hold them to 0.75 ns"

# SRAMs, with the antenna values that the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cid_top_l32/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cid_top_l32/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Constant outputs and unread inputs that the interface defines
[[allow]]
what = "constant_output"
names = ["evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]"]
reason = "bits 59:56 of the event word are 0, and its peak lag field (55:48) carries a lag below 32, so bits 55:53 are 0 too"

[[allow]]
what = "unread_input"
names = ["smp_data[46]", "smp_data[47]"]
reason = "bits 47:46 of the sample word are reserved and ignored"

# Clock-domain crossings
# Shift holds scan_en high, so the search skips that mode and the reset entry is for func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by cid_sync in its own domain (clk, ring_clk); every register takes the synchronized reset as a plain synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["ring_req", "core_ack", "core_in_reset"]
reason = "four-phase handshake levels between ring_clk and clk: ring_req into cid_registers, core_ack and core_in_reset back into the ring node, each through a cid_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_req_write", "ring_req_addr", "ring_req_wdata"]
reason = "request holding registers in the ring node's packet register, which holds still while ring_req is up; cid_registers captures them when it first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_ack_status", "core_ack_rdata"]
reason = "acknowledge holding registers, which do not change while core_ack is up; the ring node captures them when it first sees the synchronized acknowledge"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Corners of the kit
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[power]
mode = "func"
workload = "test=workload"

# Feed points
# The chip top feeds the grid only at the west and east ends of the met5 straps, so each strap end is a source.
# The points are the centres of the end squares of the straps on the derivative's 2,798.18 x 1,748.96 um die,
# printed by flow/power_sources.tcl from its power grid's database.
sources.vccd1 = [
  ["met5", 1.6, 61.88], ["met5", 2796.58, 61.88],
  ["met5", 1.6, 129.88], ["met5", 2796.58, 129.88],
  ["met5", 1.6, 197.88], ["met5", 2796.58, 197.88],
  ["met5", 1.6, 265.88], ["met5", 2796.58, 265.88],
  ["met5", 1.6, 333.88], ["met5", 2796.58, 333.88],
  ["met5", 1.6, 401.88], ["met5", 2796.58, 401.88],
  ["met5", 1.6, 469.88], ["met5", 2796.58, 469.88],
  ["met5", 1.6, 537.88], ["met5", 2796.58, 537.88],
  ["met5", 1.6, 605.88], ["met5", 2796.58, 605.88],
  ["met5", 1.6, 673.88], ["met5", 2796.58, 673.88],
  ["met5", 1.6, 741.88], ["met5", 2796.58, 741.88],
  ["met5", 1.6, 809.88], ["met5", 2796.58, 809.88],
  ["met5", 1.6, 877.88], ["met5", 2796.58, 877.88],
  ["met5", 1.6, 945.88], ["met5", 2796.58, 945.88],
  ["met5", 1.6, 1013.88], ["met5", 2796.58, 1013.88],
  ["met5", 1.6, 1081.88], ["met5", 2796.58, 1081.88],
  ["met5", 1.6, 1149.88], ["met5", 2796.58, 1149.88],
  ["met5", 1.6, 1217.88], ["met5", 2796.58, 1217.88],
  ["met5", 1.6, 1285.88], ["met5", 2796.58, 1285.88],
  ["met5", 1.6, 1353.88], ["met5", 2796.58, 1353.88],
  ["met5", 1.6, 1421.88], ["met5", 2796.58, 1421.88],
  ["met5", 1.6, 1489.88], ["met5", 2796.58, 1489.88],
  ["met5", 1.6, 1557.88], ["met5", 2796.58, 1557.88],
  ["met5", 1.6, 1625.88], ["met5", 2796.58, 1625.88],
  ["met5", 1.6, 1693.88], ["met5", 2796.58, 1693.88],
]
sources.vssd1 = [
  ["met5", 1.6, 27.88], ["met5", 2796.58, 27.88],
  ["met5", 1.6, 95.88], ["met5", 2796.58, 95.88],
  ["met5", 1.6, 163.88], ["met5", 2796.58, 163.88],
  ["met5", 1.6, 231.88], ["met5", 2796.58, 231.88],
  ["met5", 1.6, 299.88], ["met5", 2796.58, 299.88],
  ["met5", 1.6, 367.88], ["met5", 2796.58, 367.88],
  ["met5", 1.6, 435.88], ["met5", 2796.58, 435.88],
  ["met5", 1.6, 503.88], ["met5", 2796.58, 503.88],
  ["met5", 1.6, 571.88], ["met5", 2796.58, 571.88],
  ["met5", 1.6, 639.88], ["met5", 2796.58, 639.88],
  ["met5", 1.6, 707.88], ["met5", 2796.58, 707.88],
  ["met5", 1.6, 775.88], ["met5", 2796.58, 775.88],
  ["met5", 1.6, 843.88], ["met5", 2796.58, 843.88],
  ["met5", 1.6, 911.88], ["met5", 2796.58, 911.88],
  ["met5", 1.6, 979.88], ["met5", 2796.58, 979.88],
  ["met5", 1.6, 1047.88], ["met5", 2796.58, 1047.88],
  ["met5", 1.6, 1115.88], ["met5", 2796.58, 1115.88],
  ["met5", 1.6, 1183.88], ["met5", 2796.58, 1183.88],
  ["met5", 1.6, 1251.88], ["met5", 2796.58, 1251.88],
  ["met5", 1.6, 1319.88], ["met5", 2796.58, 1319.88],
  ["met5", 1.6, 1387.88], ["met5", 2796.58, 1387.88],
  ["met5", 1.6, 1455.88], ["met5", 2796.58, 1455.88],
  ["met5", 1.6, 1523.88], ["met5", 2796.58, 1523.88],
  ["met5", 1.6, 1591.88], ["met5", 2796.58, 1591.88],
  ["met5", 1.6, 1659.88], ["met5", 2796.58, 1659.88],
  ["met5", 1.6, 1727.88], ["met5", 2796.58, 1727.88],
]
