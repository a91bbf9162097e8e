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

![Routed cid_top, cells coloured by unit, with the clock tree, spare cells and SRAMs apart](runs/layout.png)

The picture is the final database of the closure pass
(runs/2026-12-23_closure_pass.rst), drawn by `make picture`.

## Targets and results

Figures come from the closure pass unless the row says otherwise: a rebuild
from synthesis in an empty build folder of a fresh clone, whose layout is
that of the flow of commit `4975787`, and `make signoff` on that layout,
which ended **SIGNOFF PASS** with every check of the project's own passing.
Release 1.0 is that layout (see Status).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.226 ns in func at ss, +6.95 ns in shift; extracted by sign-off, propagated clocks | closure pass |
| Hold | met at every corner | +0.042 ns worst (ff, `combine_done_reg` to `peak_lag[1]_reg`); met at ss, tt and ff in func and shift (`slack`) | closure pass |
| Ring clock | 25 MHz | met with more than 10 ns to spare | closure pass |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | closure pass |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | closure pass |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass; at placement with ideal clocks `smp_` inputs have 1.684 ns to spare (`check-port-paths`) | closure pass |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | worst clock-pin slew at tt 113.3 ps; port registers of clk within 0.411 ns of their mean at ss (`clocks`) | closure pass |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched, each beginning and ending on an ungated flop; scan chain check and scan shift simulation pass on the final netlist | closure pass |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.5999), frozen; 45.86% with this synthesis; die area and aspect goals pass | closure pass |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the final database | closure pass |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | closure pass |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `antenna`, `drc` (the kit's deck, SRAMs as black boxes, density not checked) and `lvs` pass | closure pass |
| Slew and load | the SDC's 0.75 ns | met: no slew, capacitance or fanout miss at any corner in either mode (worst slew 0.545 ns at ss) | closure pass |
| Static IR drop | within 3% per rail | 0.407% (vccd1) and 0.366% (vssd1) at the workload's 119.7 mW (`ir`, `power`) | closure pass |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency`, in CI and in `make signoff` |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | closure pass |
| Size | about 36,000 cells (an estimate) | 65,205 cells at 24 lags, the lowest legal lag count (517,873 um2); within the size check's ceiling of 1.5 times the locked 72,000 | closure pass; breakdown by unit in the design plan, section "Size" |

## Status

The block is **signed off**: `make signoff` on the closure pass's layout
ended SIGNOFF PASS and every check of the project's own passed.
`signoff/pending` is empty. This is **release 1.0**
(runs/2026-12-23_release_1_0.rst): the release commit is the one that adds
that record, its layout is the closure pass's (flow of commit `4975787`),
and `signoff run signoff/cid_top.toml --release` on it passed with nothing
open at commit `1adedcb` (SIGNOFF PASS, 30 checks, `record` within 2% of
`runs/signoff.csv`). The commits after `4975787` change only documents and
run records. The layout was built in a fresh clone's empty build folder by
`make gds` at `1400173` and again at `4975787`, which redid the repair after
routing, the finish and the GDS; one `make signoff` from an empty folder at
the release commit was not run.

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed, frozen |
| Top-level bench: 11 runs, coverage (in CI), mutants | closed: 30 of 30 mutants over all modules and 17 of 20 in control logic, the three survivors argued equivalent in the verification plan |
| Realignment latency check | closed (20 cycles against 21) |
| Scan chains, chain check, scan shift simulation | closed |
| Four-state simulation | closed (passes on the final netlist) |
| Clock trees, setup and hold repair | closed (`slack`, `clocks` pass) |
| Global and detailed routing, antenna repair, repair after routing | closed |
| GDS, DRC, LVS | closed: `drc` and `lvs` pass |
| Equivalence, RTL against netlist, gate-level bench, power, IR drop | closed: `equiv`, `rtl`, `gatesim`, `power` and `ir` pass |
| Slew and load limits | closed (`electrical` passes) |
| Spare cells | 336 in 24 clusters (1,921.8 um2), for metal-only ECOs |
| Hand-off package | closed: `make handoff` built the package from the signed-off database and the sign-off run's reports (GDS, LEF, Liberty and SPEF at ss, tt and ff, both netlists, both SDCs resolved, routed database, timing, IR, power and approved-list reports, manifest with 53 checksums); the views check passes on it and its four damage cases fail |

### RTL freeze

The RTL is frozen; its last change is commit `6873d09` (port-path
decisions), after the register clean-up that lets the netlist comparison
pair every register. The outline was frozen earlier from a synthesis of
525,719 um2 of cell area: with the seven SRAMs (1,710,292 um2), 46% starting
utilization and a 1.6:1 die with a 10 um margin give a die of 2,815.66 x
1,759.84 um (4.955 mm2) and a core of 2,795.42 x 1,738.08 um. The floorplan
is sized from that cell area (`CELL_AREA` in the Makefile), and the locked
limits hold the die's area and aspect as goals. The current RTL gives 65,212
cells and 517,873 um2 in the flow's synthesis (45.86% starting utilization
in the frozen outline); sign-off counts 65,205.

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
`global_route`, `detail_route`, `route_repair`, `route_mopup`, `finish`, `gds`; each writes a
checkpoint under `build/cid_top/` and is redone only when the checksum of its
inputs changes),
`make views` (hand-off views), `make handoff` (the hand-off package under
`build/handoff`, from the signed-off database and the sign-off run's
reports, with its manifest), `make integration-tables` (the generated tables
of the integration notes), `make picture`, `make unit-sizes`, and `make
signoff`, which builds the GDS, runs the whole sign-off and then the
project's own checks on the final database and netlist (approved cells,
floorplan, port paths, scan chains, four-state and scan shift simulations,
latency). In the closure pass's second build synthesis to detailed routing
took 64 min at 12 threads (detailed routing with its antenna rounds 29 min),
the repair after routing, finish and streaming 8 min, and `make signoff`
41 min (`SIGNOFF_JOBS=12`; the kit's DRC deck 32 min of it). CI's `make
test` took 21 min at 3 threads and 20 min at 8.
