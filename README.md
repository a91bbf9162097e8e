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

The picture is the final database of the third full pass
(runs/2026-12-23_third_full_pass.rst), drawn by `make picture`.

## Targets and results

Figures come from the third full pass unless the row says otherwise: a
rebuild from synthesis in an empty build folder, whose stages up to
detailed routing are those of commit `a10ad6c` and whose repair after
routing is that of commit `9a84938` (port-capture moves; the flow of
`9faf50b` builds the same layout), and a whole `make signoff` on that
layout: `signoff run` with every check, then the project's own checks, run
by make (see the record).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.099 ns in func at ss (smp_valid to count_short_reg), +6.92 ns in shift; extracted by sign-off, propagated clocks | third full pass |
| Hold | met at every corner | +0.022 ns worst (ff, smp_data[24] to u_ingress.header_stash[0]_reg); met at ss, tt and ff in func and shift (`slack`) | third full pass |
| Ring clock | 25 MHz | met with more than 10 ns to spare | third full pass |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | third full pass |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | third full pass |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass | third full pass |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | worst clock-pin slew at tt 144.5 ps (second full pass: 27 pins over, 189.65 ps); port registers of clk within 0.416 ns of their mean at ss (`clocks` passes) | third full pass |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched; scan chain check and scan shift simulation pass on the final netlist | third full pass |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.6000), frozen; 45.97% with this synthesis | floorplan check of the third full pass |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the final database | third full pass |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | third full pass |
| Routing, DRC, LVS | clean | 0 router violations after 19 passes and three antenna rounds, then after the repair stage's routing and its antenna round; `routing`, `antenna`, `drc` (the kit's deck, SRAMs as black boxes, density not checked) and `lvs` pass | third full pass |
| Slew and load | the SDC's 0.75 ns | **missed**: 100 pins over at ss and 1 at tt; 35 of them sample-memory write-data pins (worst 1.219 ns at ss); no load misses | third full pass |
| Static IR drop | within 3% per rail | 0.41% (vccd1) and 0.37% (vssd1) worst static drop at the workload's 0.120 W (`ir`, `power` pass) | third full pass |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency` on the frozen RTL (commit `2c5288c`), in CI and in `make signoff` |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | third full pass |
| Size | about 36,000 cells | **missed**: 67,403 cells, 523,159 um2 at 24 lags | synthesis of the third full pass |

The locked limits give `cells = 72000`, twice the requirements' planned
36,000; `signoff/pending` lists this as `lock_cells`.

## Status

The design is **not signed off**. The RTL is frozen (below). The flow runs
from RTL to a streamed GDS, and in the third full pass every sign-off check
passes but three: slew (100 pins over the SDC's 0.75 ns at ss, 35 of them on
the sample memories' write-data pins), `rtl` (merged registers without a
partner) and the locked cell count, which the design misses. These stand in
`signoff/pending` with their figures, and the whole run ends SIGNOFF OPEN.

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed, frozen |
| Top-level bench: 11 runs, coverage (in CI), mutants | closed |
| Realignment latency check | closed (20 cycles against 21) |
| Scan chains, chain check, scan shift simulation | closed (scan shift simulation passes on the final netlist) |
| Four-state simulation | closed (passes on the final netlist) |
| Clock trees, setup and hold repair | closed: setup +0.099 ns at ss, hold +0.022 ns at ff, clock-pin slew and port skew within their limits (`slack`, `clocks`) |
| Global and detailed routing, antenna repair, repair after routing | closed: no overflow, no router violations, `antenna` passes; the repair stage after routing is on by default |
| GDS, DRC, LVS | closed for this layout: GDS streamed by KLayout; `drc` and `lvs` pass |
| Equivalence, gate-level bench, power, IR drop | closed: `equiv`, `gatesim`, `power` and `ir` pass on the final netlist and layout |
| Slew and load limits | **open**: 100 slew misses at ss and 1 at tt, worst on the sample memories' write-data pins (1.219 ns against the SDC's 0.75 ns); no load misses |
| RTL-to-netlist comparison (`rtl`) | **open**: 403 of 9,847 registers unequal, through merged registers that find no partner |
| Hand-off views | written by `make views` from the third full pass's final database (abstract, models and SPEF at ss, tt and ff, one session each); the views check passes and `make views-detects` sees its four damage cases fail |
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
failing case, the short_snippets run and the survivor probes on the
realign_backlog and bench runs with their failing cases, the flow through scan stitching (global placement not timing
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
scan shift simulations, latency). In the third full pass synthesis to detailed routing took
1 h 17 min at 12 threads (detailed routing with its antenna rounds 45 min),
the repair after routing 14 to 19 min at 10 threads, finish and streaming
about 4 min, and `make signoff` 44 min (`SIGNOFF_JOBS=12`; the kit's DRC deck 26 min of it).
