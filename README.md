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

The picture is the routed database of the first full pass
(runs/2026-12-23_first_full_pass.rst), built from commit `ece9015`'s flow.

## Targets and results

Figures come from the first full pass unless the row says otherwise: the flow
of commit `ece9015` with detailed routing stopped after four passes, and a
whole `signoff run` on that layout.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | setup +0.065 ns, extracted by sign-off, propagated clocks, both modes | first full pass |
| Hold | met at every corner | +0.012 ns worst, met at ss, tt and ff in func and shift | first full pass |
| Ring clock | 25 MHz | met with more than 9 ns to spare | first full pass |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | first full pass |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | first full pass |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass | first full pass |
| Port skew | port registers near the mean clock arrival | 2 of 466 port registers 0.64 ns off against 0.5 ns (`clocks`) | first full pass |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched; scan chain check and scan shift simulation pass | first full pass |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.6000), 46.02% | floorplan of commit `ece9015` |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the routed database | first full pass |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | first full pass |
| Routing, DRC, LVS | clean | 3,588 router violations after four passes; antenna 67 nets; LVS 308 shorts (opens, ports, devices pass); DRC 10 of 13 items fail, mostly m1.2 spacing | first full pass |
| Static IR drop | within 3% per rail | not analysed (the power run cannot bind the per-bit ports) | |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency` on the frozen RTL (commit `2c5288c`) |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench, first full pass |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | same |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | first full pass |
| Size | about 36,000 cells | 67,175 cells, 525,719 um2 at 24 lags | synthesis of commit `ece9015` |

The locked limits give `cells = 72000`, twice the requirements' planned
36,000; `signoff/pending` lists this as `lock_cells`.

## Status

The design is **not signed off**. The RTL is frozen (below). The flow runs
from RTL to a streamed GDS, and the first full pass met setup and hold with
extracted parasitics in both modes at every corner, but its detailed routing
was stopped early and the layout still has router violations. Every check
that the whole run failed is in `signoff/pending` with its figure.

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed, frozen |
| Top-level bench: 9 runs, coverage (in CI), mutants | closed |
| Realignment latency check | closed (20 cycles against 21) |
| Scan chains, chain check, scan shift simulation | closed |
| Four-state simulation | closed (passes on the final netlist) |
| Clock trees, setup and hold repair | closed for timing; clock-pin slew and two port registers' skew open |
| Global routing with no overflow, antenna repair | closed at global routing; 67 antenna nets open after detailed routing |
| Detailed routing clean | **open**: 3,588 violations after four passes |
| GDS, DRC, LVS | GDS streamed; LVS **open** (308 shorts), DRC **open** (router violations) |
| Gate-level bench, power, IR drop | **open**: the netlists have per-bit ports, so the bench and workload cannot bind them |
| Slew and load limits | **open**: 702 slew and 33 load misses at ss |
| Hand-off views | scripts and checks in place (`make views`); not yet run on a routed `cid_top` |
| Cell count near 36,000 | **open**: 67,175 at 24 lags, the lowest legal lag count |

### RTL freeze

The RTL is frozen at commit `ece9015` (no RTL change since `2c5288c`). It
synthesizes to 67,175 cells with 525,719 um2 of cell area. With the seven
SRAMs (1,710,292 um2), 46% starting utilization and a 1.6:1 die with a 10 um
margin give a die of 2,815.66 x 1,759.84 um (4.955 mm2) and a core of
2,795.42 x 1,738.08 um, at 46.02% measured. This is the outline that can join
the limits.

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
`global_route`, `detail_route`, `finish`, `gds`; each writes a checkpoint under
`build/cid_top/` and is redone only when the checksum of its inputs changes),
`make views` (hand-off views), `make picture`, and `make signoff`, which builds
the GDS, runs the whole sign-off and then the project's own checks on the final
database and netlist (approved cells, floorplan, scan chains, four-state and
scan shift simulations, latency). A full rebuild takes about three hours on
8 threads, most of it in timing-driven placement and detailed routing.
