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

The picture is revision 1's final database from release 1.3's build
(runs/2026-12-24_release_1_3.rst), drawn by `make picture
PICTURE_DB=build/rev1/cid_top/final.odb`. Revision 0 differs only by the 23
cells of revision 1.

## Targets and results

Figures come from the release build unless the row says otherwise: two fresh
clones at commit `1ba5425`, each with an empty build folder, ran `make
signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` side by side, one
call each from synthesis. Both ended **SIGNOFF PASS** with every check of the
project's own passing, and their final netlists, DEFs and GDS files are
byte-equal (runs/2026-12-24_release_1_1.rst). The figures are build a's.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.301 ns in func at ss (`u_realign.multiplier_a2[1]_reg` to `u_realign.product_second[30]_reg`), +6.79 ns in shift; extracted by sign-off, propagated clocks | release build |
| Hold | met at every corner | +0.036 ns worst (ff, `ring_in_data[5]` to `u_ring_node.byte_data[5]_reg`); at the SRAM inputs, whose timing is typical-only, +0.153 ns at ff and +0.224 ns at tt (an estimate, from a session of our own on sign-off's extraction) | release build |
| Ring clock | 25 MHz | met with more than 10 ns to spare | release build |
| Pass-through clock | 100 MHz | met with more than 3 ns to spare | release build |
| Uncertainty | setup 3% of each period, hold 50 ps | in both SDCs; sign-off `sdc` passes | release build |
| Port delays | 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs, through `at_mean_arrival`; `sdc` and `constrained` pass; on the final database `smp_` inputs have 1.457 ns to spare (`check-port-paths`) | release build |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | worst clock-pin slew at tt 87.6 ps; port registers of clk within 0.376 ns of their mean at ss (`clocks`) | release build |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains stitched, each beginning and ending on an ungated flop; scan chain check and scan shift simulation pass on the final netlist | release build |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,815.66 x 1,759.84 um (1.5999), frozen; 45.86% with this synthesis; die area and aspect goals pass | release build |
| Edges | stream and bus in west, events and bus out east, ring, clocks, scan north | floorplan check passes on the final database | release build |
| Layers | signals met1 to met4, met5 power only | floorplan check passes on the routed wires | release build |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `antenna`, `drc` (the kit's deck, SRAMs as black boxes, density not checked) and `lvs` pass | release build |
| Slew and load | the SDC's 0.75 ns | met: no slew, capacitance or fanout miss at any corner in either mode (worst slew 0.634 ns at ss, an SRAM address pin) | release build |
| Static IR drop | within 3% per rail | 0.408% (vccd1) and 0.367% (vssd1) at the workload's 118.98 mW (`ir`, `power`) | release build |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency`, in CI and in `make signoff` |
| Pass-through latency | exactly 2 cycles | 2 (`bench_pt_latency_cycles`) | sign-off bench |
| Sustained rate | one snippet every 640 cycles | one every 512 cycles (`bench_snippet_cycles`) | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | release build |
| Size | about 36,000 cells (an estimate) | 65,205 cells at 24 lags, the lowest legal lag count (517,873 um2); within the size check's ceiling of 1.5 times the locked 72,000 | release build; breakdown by unit in the design plan, section "Size" |
| Repeatable layout | the released layout rebuilds from its commit | two builds of `1ba5425` at 7 threads gave equal checksums of the final netlist, DEF and GDS and the same sign-off figures (`make build-checksums`); release 1.2 and 1.3 rebuilt the same files on a second machine, and revision 1's ECO, run twice from that base, gave equal files (runs/2026-12-24_release_1_3_checksums.txt) | release build; release 1.3's build |

## Status

This is **release 1.3** (runs/2026-12-24_release_1_3.rst, release commit
`3abbcf7`): layout revision 1, which adds `CONFIG` bits 15:8 (layout
revision) and `STATUS` bit 2 (event pending) to release 1.1's layout, made
again as a base-layer change. Release 1.2 had made it metal-only on the spare
cells, and its sign-off stayed open on `electrical`, since the two old D nets
of the read-value flops had to run 240 to 300 um from `a21oi_1` cells to the
nearest spare cluster. Release 1.3 puts new gates beside those flops instead.

The release build was one `make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` in a fresh clone at `3abbcf7` with an empty build
folder, 22:09 to 00:47 (157 min). It ended with both levels signed off and
every own check passing on both:

- `cid_top`: **SIGNOFF PASS cid_top: 28 passed**; not applicable: lock,
  frozen, rebuilt, levels, faults, record. The clone lay outside `/work`,
  so sign-off found no lock to compare in that call; the `--release` runs
  below compared it.
- `cid_top_rev1`: **SIGNOFF PASS cid_top_rev1: 29 passed**; not applicable:
  lock, rebuilt, levels, faults, record.
- `--release` in the same clone, with the lock reachable: **SIGNOFF PASS cid_top: 30 passed**; not applicable: frozen, rebuilt, levels,
  faults (`record` 18 of 18), and **SIGNOFF PASS cid_top_rev1: 31 passed**;
  not applicable: rebuilt, levels, faults (`record` 18 of 18, `lock`
  passed).

The base's final netlist, DEF and GDS equal release 1.1's byte for byte
(`make build-checksums`, and the same figures line). Revision 1's equal
those of a trial ECO run from the same base database before the release
call, so the ECO stage repeats exactly at 7 threads. CI's `.ci/run` passed
on `3abbcf7` in 22 min and on `e231e66` in 19 min, at 8 threads (clean clone,
empty HOME).

| Revision | `CONFIG` reads | `STATUS` bit 2 | Masks | Sign-off | Package |
|---|---|---|---|---|---|
| 0 (release 1.1) | 0x00000018 | 0 | every layer | SIGNOFF PASS cid_top: 28 passed (release build of 1.3, rebuilt); `--release`: SIGNOFF PASS, 30 passed | `make handoff-rev0` (`build/handoff_rev0`) |
| 1 (release 1.2, superseded) | 0x00000118 | event pending | li1, mcon, met1, via, met2, via2, met3 | SIGNOFF OPEN cid_top_rev1: 29 passed; open: electrical | none |
| 1 (release 1.3) | 0x00000118 | event pending | every base layer, li1, mcon, met1, via, met2, via2, met3, via3, met4 | SIGNOFF PASS cid_top_rev1: 29 passed; `--release`: SIGNOFF PASS, 31 passed | `make handoff` (`build/handoff`) |

RTL, constraints, flow scripts, `design.json` and the sign-off configuration
are release 1.1's: `git diff 1ba5425 -- flow constraints rtl design.json
signoff` is empty, since revision 1 has no open item left in
`signoff/pending`. The change lives in `eco/rev1`.

The ECO (`make rev1-eco`, `eco/rev1/eco.tcl`) starts from the base's
`final.odb`, finds the read-value flops, the select registers,
`evt_valid_reg` and the read word's load by query, and adds 23 cells into the
fill nearest their targets with every start cell locked: an `a31o_1` and an
`a21o_1` beside the two flops, a `buf_4` beside each select register, four
`inv_4` along the 1 mm event branch, one antenna diode and a spare cluster of
14 cells (`spare_24`) beside the register block. It routes the 15 changed
nets incrementally, repairs the one antenna violation with the diode, and
keeps via4 and met5. Sign-off's frozen check keeps the ports, pins, outline,
clock tree and placement (no start cell moved or went). The cells, nets, wire,
the metal-only look that came first and the spare reach of every unit are in
the design plan, sections "Layout revision 1" and "Spare reach".

The figures in the table above this section are revision 0's, from release
1.1's build, which this release's build matched byte for byte. Revision 1's
figures are in its run record. The layout picture is revision 1's final
database from this release's build (spare cells 350, with cluster 24).

Known weaknesses, all open: builds were compared at 7 threads only;
which container in Yosys's `splitnets` carries the changing order was not
found; SRAM figures rest on the typical-only view; the spare clusters of
revision 0 follow register counts, so most units' registers lie further from
a cluster than a drive-1 gate can drive (design plan, "Spare reach");
`behind_gate` in `flow/scan_chains.tcl` repeats the clock-port walk;
shape-only repeated code in the probes, bench, hand-off scripts and doc tools
was not examined; the held-wire route (`make rev1-held-route`) did not
converge on revision 1's edit (15 DRC violations after 28 of 64 iterations,
stopped); the metal-only variant with two freed buffers, which the metal-only
look allows by first-order estimates, was not tried.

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
| Spare cells | 336 in 24 clusters (1,921.8 um2) in revision 0; revision 1 adds a 25th beside the register block; spare reach measured by unit (`make rev1-reach`) |
| Repeatable builds | closed: synthesis names its feed-through buffers after their nets and sorts the design; two builds of `1ba5425` gave equal checksums |
| Clock port roots, SRAM input margins, shared repair steps | closed: a root buffer at the `clk` and `ring_clk` pins in the clock-tree stage; repairs meet 0.5 ns setup and 0.1 ns hold more at the SRAM inputs; the repair and mop-up share `flow/route_edit.tcl` (design plan, sections "Clock trees", "SRAM timing margins", "Routing") |
| Synthesis warnings | 180 "used but has no driver" on the combiner's queue read trees, kept with the reason in the design plan, section "Synthesis"; `make check-fifo-index` proves the indexes stay within the queues |
| Layout revision 1 | closed in release 1.3: base-layer change, 23 cells into fill, 15 nets routed again, SIGNOFF PASS with every own check passing, `--release` SIGNOFF PASS, 31 passed; ECO repeats with equal checksums; spare reach tabled in the design plan |
| Hand-off package | closed: `make handoff` built revision 1's package from its passing run in release 1.3's build (manifest: SIGNOFF PASS cid_top_rev1; 57 checksummed files, all verify; the views check passes and its four damage cases fail), and `make handoff-rev0` built revision 0's (57 files, all verify). Each holds GDS, LEF, Liberty and SPEF at ss, tt and ff, both netlists, an SDC for each mode and corner, the routed database, timing, IR, power and approved-list reports and the manifest; `make handoff-sdc-detects` sees a damaged SDC fail (release 1.1 and 1.2) |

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
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3, GNU make and the sign-off command
`signoff`, whose verdict is the project's sign-off. The sky130A kit is read
from `$PDK_ROOT`.

The test command is

    make test

It runs the model's unit tests, checks that the committed case files equal a
fresh generation, runs `signoff run signoff/cid_top.toml --only
lock,design,bench,coverage,mutants`, revision 1's model tests, `signoff run
eco/rev1/cid_top_rev1.toml --only lock,design,bench` on the patched copy and
the mutants of its new lines with their failing case, the realignment latency check and its
failing case, the short_snippets run and the survivor probes on the
realign_backlog and bench runs with their failing cases, the flow through scan stitching (global placement not timing
driven), the approved-cell, floorplan and scan chain checks with their failing
cases, `signoff run --early` on the stitched database, and the combiner's
queue index proof with its failing case. `.ci/run` installs
what is missing and calls it.

Other targets: `make cases` (regenerate tests/cases from the model), each flow
stage by name (`synth`, `floorplan`, `place`, `scan_chains`, `clock_tree`,
`global_route`, `detail_route`, `route_repair`, `route_mopup`, `finish`, `gds`; each writes a
checkpoint under `build/cid_top/` and is redone only when the checksum of its
inputs changes),
`make views` (hand-off views), `make handoff` (revision 1's hand-off
package under `build/handoff`, from its database and its sign-off run's
reports, with its manifest), `make handoff-rev0` (revision 0's package under
`build/handoff_rev0`), `make rev1-source`, `rev1-synth`, `rev1-eco`,
`rev1-gds`, `signoff-rev1` and `rev1-report` (revision 1's patched copy,
synthesis, ECO stage, GDS, sign-off with its own checks, and its wire, slack,
spare-reach and metal-only-look reports), `make rev1-reach` and `make
rev1-metal-only-look` (those two reports alone), `make rev1-held-route`
(routes the ECO's changed nets on met1 to met3 with every other wire held,
for a later change whose masks must stop at met3; revision 1 does not use
it), `make integration-tables` (the generated tables
of the integration notes), `make picture`, `make unit-sizes`, and `make
signoff`, which builds the GDS, runs the whole sign-off and then the
project's own checks on the final database and netlist (approved cells,
floorplan, port paths, scan chains, four-state and scan shift simulations,
latency) and the same for revision 1, whose synthesis runs beside the base's
flow and whose ECO and sign-off run beside the base's sign-off, and `make build-checksums` (checksums of a signed-off build's
final netlist, DEF and GDS and sign-off's figures line, to compare two
builds; for revision 1 with `BUILD=build/rev1/cid_top
SIGNOFF_LOG=build/signoff/cid_top_rev1.log`). In release 1.3's build at 7 threads, synthesis to detailed routing took 77
min, the repair, mop-up, finish and streaming 23 min, the base's sign-off 30
min and its own checks 8 min; beside them revision 1's ECO took 12 min, its
sign-off 32 min (the DRC deck most of it) and its own checks 9 min, and the
report 3 min, 157 min in all. CI's `.ci/run` took 22 min at 8 threads on
`3abbcf7` (a clean clone with an empty HOME).
