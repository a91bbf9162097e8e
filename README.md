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

![Placed cid_top, cells coloured by unit (green correlator, red realignment, grey logic whose names synthesis merged, dark grey SRAMs)](runs/layout.png)

The picture is the detailed placement of commit `2d074c0`
(runs/2026-12-22_placement_cordic.rst).

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | setup WNS -0.588 ns, TNS -4.27 ns at detailed placement, ideal clocks, not routed | runs/2026-12-22_placement_cordic.rst, commit 2d074c0 |
| Hold at ff | met | not analysed (no clock tree) | |
| Ring clock | 25 MHz | +10.24 ns setup slack at placement | same run |
| Pass-through clock | 100 MHz | +4.68 ns setup slack at placement | same run |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; early sign-off `sdc` passes | CI, commit fd07262 |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; early sign-off passes | CI, commit fd07262 |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | both SDCs; flops scan-replaced, chains not stitched | |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.6000), 46.06% | placement run, commit 2d074c0 |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes | CI, commit c58a4cf |
| Layers | signals met1 to met4, met5 power only | flow settings and floorplan check pass; nothing routed yet | CI, commit c58a4cf |
| Static IR drop | within 3% per rail | not analysed | |
| Realignment latency | at most 21 cycles | 20 cycles (worst over 85 snippets) | `checks/latency_check.py` in the CI run of commit c94f647 |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | `signoff --only bench` in the CI run of commit c94f647 |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | same run |
| Approved cells | zero banned instances | 0 of 68,385 in the synthesized netlist, 0 in the placed database; final netlist not built | placement run, commit 2d074c0 |
| Size | about 36,000 cells | 68,385 cells, 527,481 um2 at 24 lags | placement run, commit 2d074c0 |

The locked limits give `cells = 72000`, twice the requirements' planned
36,000; `signoff/pending` lists this as `lock_cells`.

## Status

The design is **not signed off**. The RTL, the reference model, the bench and
the flow through detailed placement are in place, and placed setup slack is
within 0.63 ns of the period. The clock tree, routing, GDS and a whole
sign-off run are not. Every check that a whole run would fail
today is listed in `signoff/pending` with its figure or reason. The figures
below name the run and commit that gave each.

| Item | State |
|---|---|
| Specification, reference model, case generator | closed |
| RTL of every unit, 24 lags, seven SRAMs | closed |
| Top-level bench: 9 runs, coverage, mutants | closed (bench, coverage and mutants pass) |
| Realignment latency check | closed (20 cycles against 21) |
| Approved cell list and its check | closed on the synthesized netlist |
| Constraints for func and shift | closed for the early sign-off; the full run needs a layout |
| Flow through detailed placement, floorplan check | closed |
| Setup slack at placement within 0.63 ns | closed: -0.588 ns at detailed placement |
| Scan stitching, clock trees, routing, GDS, hand-off views | **open**: not built |
| Whole sign-off run, IR drop, DRC, LVS | **open**: not run |
| Scan shift and four-state simulations | **open**: not written |
| Cell count near 36,000 | **open**: 68,385 at 24 lags, the lowest legal lag count |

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
lock,design,bench,coverage,mutants`, the realignment latency check, the flow
through global placement, `signoff run --early` on the placed database, the
approved-cell check and the floorplan check. `.ci/run` installs what is
missing and calls it.

Other targets: `make cases` (regenerate tests/cases from the model), `make
synth`, `make floorplan`, `make place` (each flow stage writes a checkpoint
under `build/cid_top/`, and is redone only when the checksum of its inputs
changes), `make picture` and `make signoff`. The flow ends at detailed
placement, so `make signoff` runs the whole sign-off on a design without a
routed layout; its layout checks fail and stand in `signoff/pending`.
