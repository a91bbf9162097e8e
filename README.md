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

The picture is the final database of the release build
(runs/2026-12-24_release_1_0.rst), drawn by `make picture`.

## Targets and results

Figures come from the release build unless the row says otherwise: in a
fresh clone with an empty build folder, `make signoff` built every stage
from synthesis on the flow of commit `c43dbd4`, and, after two fixes to the
repair after routing, the same call on the flow of commit `d0c7488` redid
the stages from that repair on and ended **SIGNOFF PASS** with every check
of the project's own passing (runs/2026-12-24_release_1_0.rst). Release 1.0
is that layout (see Status).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.142 ns in func at ss (`integ[57]_reg` to `evt_data[32]_reg`), +7.12 ns in shift; extracted by sign-off, propagated clocks | release build |
| Hold | met at every corner | +0.028 ns worst (tt, `sample_write_address[6]_reg` to the sample memory's `addr0[6]`, an SRAM pin with typical-only timing); met at ss, tt and ff in func and shift (`slack`) | release build |
| Ring clock | 25 MHz | met with more than 10 ns to spare | release build |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | release build |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | release build |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass; at placement with ideal clocks `smp_` inputs have 1.782 ns to spare (`check-port-paths`) | release build |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | worst clock-pin slew at tt 115.7 ps; port registers of clk within 0.370 ns of their mean at ss (`clocks`) | release build |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched, each beginning and ending on an ungated flop; scan chain check and scan shift simulation pass on the final netlist | release build |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.5999), frozen; 45.86% with this synthesis; die area and aspect goals pass | release build |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the final database | release build |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | release build |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `antenna`, `drc` (the kit's deck, SRAMs as black boxes, density not checked) and `lvs` pass | release build |
| Slew and load | the SDC's 0.75 ns | met: no slew, capacitance or fanout miss at any corner in either mode (worst slew 0.585 ns at ss, an SRAM address pin) | release build |
| Static IR drop | within 3% per rail | 0.408% (vccd1) and 0.367% (vssd1) at the workload's 119.9 mW (`ir`, `power`) | release build |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency`, in CI and in `make signoff` |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | release build |
| Size | about 36,000 cells (an estimate) | 65,205 cells at 24 lags, the lowest legal lag count (517,873 um2); within the size check's ceiling of 1.5 times the locked 72,000 | release build; breakdown by unit in the design plan, section "Size" |

## Status

The block is **signed off**: `make signoff` in the release build ended
SIGNOFF PASS and every check of the project's own passed. `signoff/pending`
is empty. This is **release 1.0** (runs/2026-12-24_release_1_0.rst): the
release commit is the one that adds that record. In a fresh clone with an
empty build folder, `make signoff` built every stage from synthesis at
commit `c43dbd4` and failed `electrical` on the `clk` port net (0.772 ns at
ss); the same call at `da87c39` (a repeater at the port) redid the stages
after routing and failed it on a net whose load the repair had resized
(1.005 ns); at `d0c7488` (a mop-up stage on the repaired layout's own
extraction) it ended SIGNOFF PASS. Then, at commit `4a2cb5f`, which
commits that run's `runs/signoff.csv`, `signoff run signoff/cid_top.toml
--release` gave **SIGNOFF PASS cid_top: 30 passed** (`record` 18 of 18),
and `make handoff` built the package (57 checksummed files). The stages up
to detailed routing ran once; one call of `make signoff` from an empty
folder at the release commit was not run. The commits after `4a2cb5f`
change only documents, run records, a comment in `handoff.mk`, and
`flow/handoff_corners.tcl`, whose unused multi-corner arguments went (the
package's sessions then gave byte-equal files on one corner each).

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed, frozen |
| Top-level bench: 11 runs, coverage (in CI), mutants | closed: 30 of 30 mutants over all modules and 17 of 20 in control logic, the three survivors argued equivalent in the verification plan |
| Realignment latency check | closed (20 cycles against 21) |
| Scan chains, chain check, scan shift simulation | closed |
| Four-state simulation | closed (passes on the final netlist) |
| Clock trees, setup and hold repair | closed (`slack`, `clocks` pass) |
| Global and detailed routing, antenna repair, repair after routing and its mop-up | closed |
| GDS, DRC, LVS | closed: `drc` and `lvs` pass |
| Equivalence, RTL against netlist, gate-level bench, power, IR drop | closed: `equiv`, `rtl`, `gatesim`, `power` and `ir` pass |
| Slew and load limits | closed (`electrical` passes) |
| Spare cells | 336 in 24 clusters (1,921.8 um2), for metal-only ECOs |
| Hand-off package | closed: `make handoff` built the package from the signed-off database and the sign-off run's reports (GDS, LEF, Liberty and SPEF at ss, tt and ff, both netlists, an SDC for each mode and corner with the port references resolved, routed database, timing, IR, power and approved-list reports, manifest with 57 checksums); the views check passes on it and its four damage cases fail; each package SDC gives sign-off's worst slack at its corner, and `make handoff-sdc-detects` sees a damaged one fail |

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
latency). In the release build's first call, synthesis to detailed routing
took 64 min at 12 threads (global placement 23 min, detailed routing with its
antenna rounds 27 min), the repair after routing 11 min, finish and
streaming 2 min, and the sign-off run 40 min (`SIGNOFF_JOBS=12`; the kit's
DRC deck 32 min of it); the mop-up stage took 6 min in the third call. CI's
`make test` took 18 min at 8 threads (`.ci/run` on `01149fb`, a clean clone
with an empty HOME), 19 min at 4 on `618f203` and 21 min at 3 on `da87c39`.
