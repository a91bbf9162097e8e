# Carrier-ID burst detector (`cid_top`)

`cid_top` combines weak bursts of a satellite carrier's identification code
coherently. Snippets of up to 512 complex samples arrive on a 48-bit
valid/ready stream at one sample a cycle. Each is derotated by its carrier's
frequency estimate, correlated against the carrier's code at 24 lags,
realigned in phase and frequency to the carrier's accumulated reference, and
added to the carrier's accumulators. At the end of an integration the peak is
compared with the carrier's threshold and a 64-bit event is posted. Codes,
thresholds and loop gains arrive over a byte-wide register ring, and a
144-bit pass-through bus crosses the block in two register stages. The block
is flat, in sky130hd at 80 MHz, with seven SRAM macros.

![Routed cid_top, cells coloured by unit (green correlator, red realignment, grey logic whose names synthesis merged, dark grey SRAMs)](runs/layout.png)

The picture is the final database of the second full pass
(runs/2026-12-23_second_full_pass.rst).

## Targets and results

Figures come from the second full pass unless the row says otherwise: a
rebuild from synthesis with the flow of commit `9afd191` through detailed
routing, finished and streamed by commit `717cf35` (without the repair stage
after routing, which made setup worse and was set aside), and a whole
`signoff run` with every check on that layout (`make signoff`, whose own
checks were then run by hand; see the record).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | **missed**: setup -0.299 ns in func at ss (23 of 20,005 endpoints, 1.584 ns in all), CORDIC stage 3 into the multiplier operands; shift meets. Extracted by sign-off, propagated clocks | second full pass |
| Hold | met at every corner | +0.0005 ns worst; met at ss, tt and ff in func and shift (`slack`) | second full pass |
| Ring clock | 25 MHz | met with more than 9 ns to spare | second full pass |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | second full pass |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | second full pass |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass | second full pass |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | clock-pin slew at tt over 150 ps on 27 of 9,808 pins (worst 189.65 ps; first full pass: 1,112 pins, 423 ps); port registers within their limit (first full pass: two 0.64 ns off) | second full pass |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched; scan chain check and scan shift simulation pass on the final netlist | second full pass |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.6000), frozen; 45.97% with this synthesis | floorplan of the second full pass |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the final database | second full pass |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | second full pass |
| Routing, DRC, LVS | clean | 0 router violations after 16 passes and three antenna rounds; `routing`, `antenna`, `drc` (the kit's deck, SRAMs as black boxes, density not checked) and `lvs` pass | second full pass |
| Static IR drop | within 3% per rail | 0.41% (vccd1) and 0.37% (vssd1) worst static drop at the workload's 0.119 W (`ir`, `power` pass) | second full pass |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency` on the frozen RTL (commit `2c5288c`) |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | second full pass |
| Size | about 36,000 cells | 67,403 cells, 523,159 um2 at 24 lags | synthesis of the second full pass |

The locked limits give `cells = 72000`, twice the requirements' planned
36,000; `signoff/pending` lists this as `lock_cells`.

## Status

The design is **not signed off**. The RTL is frozen (below). The flow runs
from RTL to a streamed GDS. In the second full pass detailed routing
converged to no violations and no antenna breaks, and DRC, LVS, power and IR
drop pass, but setup misses by 0.30 ns at ss, and one register sits on the
wrong clock gate's leaf, so equiv and the gate-level bench on the final
netlist fail: a flaw of the clock-tree stage that is fixed in the flow
(commit `f447a12`) but not yet rebuilt. Every check that the whole run failed
is in `signoff/pending` with its figure.

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed, frozen |
| Top-level bench: 9 runs, coverage (in CI), mutants | closed |
| Realignment latency check | closed (20 cycles against 21) |
| Scan chains, chain check, scan shift simulation | closed (scan shift simulation passes on the final netlist) |
| Four-state simulation | closed (passes on the final netlist) |
| Clock trees, setup and hold repair | **open**: setup -0.299 ns at ss in func; hold met; clock-pin slew 27 pins over at tt; port skew met |
| Global and detailed routing, antenna repair | closed: no overflow, no router violations after 16 passes and three antenna rounds, `antenna` passes; the repair stage after routing is off by default (it worsened setup) |
| GDS, DRC, LVS | closed for this layout: GDS streamed by KLayout; `drc` and `lvs` pass |
| Gate-level bench, power, IR drop | **open**: bench passes on the synthesized netlist and fails on the final one (thresh[252]_reg on another gate's clock leaf, fixed in the flow, not rebuilt); `power` and `ir` pass |
| Slew and load limits | **open**: 572 slew misses at ss, worst on SRAM inputs (1.26 ns against the SDC's 0.75 ns); no load misses |
| RTL-to-netlist comparison (`rtl`) | **open**: 404 of 9,847 registers unequal, through merged registers that find no partner (first full pass: 978) |
| Hand-off views | written from the second full pass's final database (abstract, models and SPEF at ss, tt and ff, one session each) and checked: the views check passes, and its four damage cases fail. The sessions ran as `make views` would run them but by hand, since make would first have rebuilt the layout for the clock-tree change that came after it |
| Cell count near 36,000 | **open**: 67,403 at 24 lags, the lowest legal lag count |

### RTL freeze

The RTL is frozen at commit `ece9015` (no RTL change since `2c5288c`). At the
freeze it synthesized to 67,175 cells with 525,719 um2 of cell area. With the
seven SRAMs (1,710,292 um2), 46% starting utilization and a 1.6:1 die with a
10 um margin give a die of 2,815.66 x 1,759.84 um (4.955 mm2) and a core of
2,795.42 x 1,738.08 um. This is the outline that can join the limits, and the
flow keeps it: the floorplan is sized from that cell area (`CELL_AREA` in the
Makefile). Synthesis now keeps the RTL's bus ports and register names, which
gives 67,403 cells and 523,159 um2 from the same RTL (45.97% starting
utilization in the frozen outline).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the design plan: units, unit interfaces, clocks and resets, floorplan, sizes and margins |
| `doc/interface.rst` | the specification at the ports and registers, bit-exact arithmetic, request priorities |
| `doc/verification.rst` | the bench, the case files, the runs |
| `doc/design_review.rst` | the review's failing cases, fixes and covering runs |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The project needs the machine's tools: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, Python 3, GNU make and the sign-off command
`signoff`, whose verdict is the project's sign-off. The sky130A kit is read
from `$PDK_ROOT`.

The test command is

    make test

It runs the model's unit tests, checks that the committed case files equal a
fresh generation, runs `signoff run signoff/cid_top.toml --only
lock,design,bench,coverage,mutants`, the realignment latency check and its
failing case, the flow through scan stitching (global placement not timing
driven), the approved-cell, floorplan and scan chain checks with their failing
cases, and `signoff run --early` on the stitched database. `.ci/run` installs
what is missing and calls it.

Other targets: `make cases` (regenerate tests/cases from the model), each flow
stage by name (`synth`, `floorplan`, `place`, `scan_chains`, `clock_tree`,
`global_route`, `detail_route`, `route_repair`, `finish`, `gds`; each writes a
checkpoint under `build/cid_top/` and is redone only when the checksum of its
inputs changes),
`make views` (hand-off views), `make picture`, and `make signoff`, which builds
the GDS, runs the whole sign-off and then the project's own checks on the final
database and netlist (approved cells, floorplan, scan chains, four-state and
scan shift simulations, latency). The second full pass took about four hours from
synthesis to the GDS (8 threads to global routing, 12 after), most of it in
detailed routing with its antenna rounds (1 h 42 min) and timing-driven
placement; the whole sign-off run then takes about an hour.
