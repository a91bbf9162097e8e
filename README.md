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

The picture is the final database of revision 2's reference layout
(runs/2026-12-25_revision_2_reference.rst), drawn by `make picture
PICTURE_DB=build/cid_top/final.odb` in that build.

## Status

Main holds **layout revision 2**: the RTL that carries revision 1's function
(`CONFIG` reads 0x00000218, `STATUS` bit 2 is event pending) and its
**reference layout**, built with the present flow. It is not a release. The
latest release is **release 1.3** (commit `3abbcf7`), whose signed-off
layout is revision 1. Revision 2 is to be the next full-mask layout, with
power and area recovered against the reference; that recovery is open work.

| Revision | `CONFIG` reads | `STATUS` bit 2 | Masks | Sign-off | Where |
|---|---|---|---|---|---|
| 0 (release 1.1) | 0x00000018 | 0 | every layer | SIGNOFF PASS cid_top: 28 passed, `--release` 30 passed (release 1.3's rebuild) | commit `1ba5425`; package by `make handoff-rev0` at `3abbcf7` |
| 1 (release 1.2, superseded) | 0x00000118 | event pending | li1 to met3 | SIGNOFF OPEN cid_top_rev1: 29 passed; open: electrical | runs/2026-12-24_release_1_2.rst |
| 1 (release 1.3) | 0x00000118 | event pending | every base layer, li1 to met4 | SIGNOFF PASS cid_top_rev1: 29 passed, `--release` 31 passed | commit `3abbcf7`; package by `make handoff` there |
| 2 (main, reference layout) | 0x00000218 | event pending | every layer (new layout) | reference at `fa167fc`: SIGNOFF FAIL cid_top: 28 passed; failed: electrical. Rebuilt at `717809b`: SIGNOFF PASS cid_top: 29 passed | this tree; `make handoff` packages it |

The reference run was one `make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` in a fresh clone at commit `fa167fc` beside the
locked limits, from an empty build folder, 03:03 to 05:20 (137 min). It
ended **SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: electrical;
not applicable: frozen, rebuilt, levels, faults, record**, with `lock` passed
and every own check passing. The one miss is a 680 um net from the band to
the write-pin buffer of `u_sample0` `din0[8]`, with eleven antenna diodes,
at 0.799 ns against 0.75 ns at ss. The mop-up after routing saw it but
repaired on wire-load estimates, so it stayed; commit `717809b` makes the
mop-up buffer such nets. A second `make signoff` of the same kind at
`717809b`, 05:17 to 07:34, ended **SIGNOFF PASS cid_top: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record**, with every own
check passing. Its databases up to the repair after routing equal the
reference's byte for byte, and its figures differ only by the one buffer
(15 um2). `make handoff` in that build packaged revision 2 from its passing
run (manifest: SIGNOFF PASS cid_top: 29 passed; 57 checksummed files, all
verify; views check PASS with its four damage cases rejected). Main's layout
inputs equal that commit's (`git diff 717809b -- flow rtl constraints signoff
design.json Makefile tb model checks` is empty). The reference keeps its miss
as recorded, and its `cid_top` rows of `runs/signoff.csv` are the baseline of
the recovery. Revision 2 is not
released: its recovery, outline and spare plan are still to come.

## Targets and results

Figures are the reference run's (commit `fa167fc`) unless the row says
otherwise.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.317 ns in func at ss (`u_realign.multiplier_a1[4]_reg` to `u_realign.product_first[32]_reg`), +6.94 ns in shift; extracted by sign-off, propagated clocks | reference run |
| Hold | met at every corner | +0.030 ns worst (ff, `u_realign.held_data[22]_reg` to `gains[51]_reg/SCD`); SRAM pins timed on their typical-only view | reference run |
| Ring clock, pass-through clock | 25 MHz, 100 MHz | met, `pt_clk` outputs with 3.71 ns to spare | reference run |
| Uncertainty, port delays | setup 3% of each period, hold 50 ps; 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs; `sdc` and `constrained` pass; `smp_` inputs have 1.080 ns to spare (`check-port-paths`) | reference run |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | 99.9 ps at tt; `clk` port registers within 0.355 ns at ss (`clocks`) | reference run |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains, chain check and scan shift simulation pass on the final netlist | reference run |
| Outline | rectangle 1.6:1, 46% starting utilization | revision 0's frozen outline, 2,815.66 x 1,759.84 um; 46.10% with this synthesis; revision 2's own outline follows its freeze (design plan, "Outline of revision 2") | reference run |
| Edges, layers | stream and bus west, events and bus east, ring, clocks, scan north; signals met1 to met4 | floorplan check passes on the final database | reference run |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `antenna`, `drc` and `lvs` pass | reference run |
| Slew and load | the SDC's 0.75 ns | **missed** in the reference on one net, 0.799 ns at ss (12 pins); met in the rebuild at `717809b` (`electrical` 19 of 19); capacitance and fanout met | reference run; rebuild |
| Static IR drop | within 3% per rail | 0.407% (vccd1) and 0.366% (vssd1) at 119.40 mW | reference run |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency`, in CI and in `make signoff` |
| Pass-through latency, sustained rate | exactly 2 cycles; one snippet every 640 cycles | 2; one every 512 cycles | sign-off bench |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | reference run |
| Size | about 36,000 cells (an estimate) | 68,321 cells at 24 lags (529,340 um2), within the size check's ceiling; breakdown in the design plan, "Power and size of revision 2" | reference run |
| Repeatable layout | the released layout rebuilds from its commit | releases 1.1 and 1.3 rebuilt byte for byte at 7 threads (runs/2026-12-24_release_1_3_checksums.txt); revision 2's two builds gave equal databases up to the repair after routing | release 1.3's build; reference and rebuild |

### Releases 1.1 and 1.3

Each release is rebuilt from its own commit with the limits committed there:
`git clone` this repository, `git checkout 1ba5425` (release 1.1) or
`3abbcf7` (release 1.3), make `build` an empty folder, and run `make signoff
THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`. Do it in a clone where no
locked folder is reached (sign-off looks for one beside the checkout), since
the locked limits are now revision 2's; `lock` then reports not applicable,
and every other check judges the release as it was. At `3abbcf7`, `make
handoff` packages revision 1 and `make handoff-rev0` revision 0. Release
1.3's build gave release 1.1's final netlist, DEF and GDS byte for byte.

### Items

| Item | State |
|---|---|
| Revision 2's function | closed: model, case generator, RTL, bench, cases and model tests carry it with number 2; every bench run, coverage and the mutant draws pass; the new lines' 10 mutants are killed (`make check-new-lines`) |
| Revision 2 against revision 1 | closed: `make check-revision-equivalence` proves every register and output equal with the read value's bits 15:8 cut, and those bits different only by the revision numbers when `CONFIG` is read; a copy with bit 16 set fails (both in `make test`) |
| Reference layout | closed as a baseline: SIGNOFF FAIL on `electrical` (one net) at `fa167fc`, recorded with its rows; the rebuild at `717809b` is SIGNOFF PASS |
| Mop-up of slew misses on extracted wires | fixed in `717809b`: one buffer on the reference's net; the full build of that commit signed off |
| Detailed placement's removal between synchronizer stages | fixed in `55d374d`: two or more cells given as one list removed every buffer (seen in the area trial); the stage now stops if it removes anything else |
| Power and cell breakdowns, recovery candidates, two trials | closed: design plan, "Power and size of revision 2" |
| Outline rule and spare plan for revision 2 | closed as plans (design plan, "Outline of revision 2", "Spare cells of revision 2"); both are built with the recovery |
| Recovery of power and area | open |
| Specification, RTL of every unit, bench, coverage, mutants, latency, scan, four-state, clock trees, routing, GDS, DRC, LVS, equivalence, gate-level bench, power, IR drop | closed on the reference run, as in release 1.1 |
| Synthesis warnings | 180 "used but has no driver" on the combiner's queue read trees, with the reason in the design plan, section "Synthesis"; `make check-fifo-index` proves the indexes stay within the queues |

Known weaknesses, all open: builds were compared at 7 threads only; which container in Yosys's `splitnets` carries
the changing order was not found; SRAM figures rest on the typical-only view;
the delay mapping moves by a few percent with small RTL changes (3,116 cells
for revision 2's two fields); the spare plan and the reach are not yet in the
flow (`flow/spare_cells.tcl` still places clusters by register count); the
recovery candidates other than the area mapping are estimates; the
revision equivalence proof needs the git history with release 1.3's commit;
`behind_gate` in `flow/scan_chains.tcl` repeats the clock-port walk;
shape-only repeated code in the probes, bench, hand-off scripts and doc tools
was not examined; the mutant script stops at its first failing run.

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
lock,design,bench,coverage,mutants`, the mutants of the layout revision's new
lines (`make check-new-lines`) and the revision equivalence proof (`make
check-revision-equivalence`), each with its failing case, the realignment
latency check and its failing case, the short_snippets run and the survivor
probes on the realign_backlog and bench runs with their failing cases, the
flow through scan stitching (global placement not timing driven), the
approved-cell, floorplan and scan chain checks with their failing cases,
`signoff run --early` on the stitched database, and the combiner's queue
index proof with its failing case. `.ci/run` installs what is missing and
calls it. The equivalence proof reads release 1.3's commit from the git
history, so it needs a clone with that history.

Other targets: `make cases` (regenerate tests/cases from the model), each flow
stage by name (`synth`, `floorplan`, `place`, `scan_chains`, `clock_tree`,
`global_route`, `detail_route`, `route_repair`, `route_mopup`, `finish`,
`gds`; each writes a checkpoint under `build/cid_top/` and is redone only when
the checksum of its inputs changes), `make signoff` (builds the GDS, runs the
whole sign-off and then the project's own checks on the final database and
netlist: approved cells, floorplan, port paths, scan chains, four-state and
scan shift simulations, latency), `make handoff` (this tree's hand-off
package under `build/handoff`, from its database and its sign-off run's
reports, with its manifest), `make views`, `make build-checksums`, `make
picture`, `make unit-sizes`, `make integration-tables`, and for the
recovery study `make power-breakdown`, `gating-share`, `cell-breakdown`
(analysis/breakdown.mk), `make stage-report` (analysis/trial.mk),
`SYNTH_MAPPING=area` (the area-oriented mapping), `make outline-table`,
`spare-plan`, `spare-shrink`, `reach-measure`, `reach-fit` (eco/spares.mk)
and `make spare-reach` (eco/eco.mk), each with a `-detects` failing case
where it judges. The general procedures for changes after sign-off are in
`eco/common.tcl`; revision 1's ECO, its patch and targets stay at release
1.3's commit.

In the reference build at 7 threads, synthesis to detailed routing took 79
min, the repair, mop-up, finish and streaming 18 min, the sign-off 31 min and
the own checks 9 min, 137 min in all, and the rebuild at `717809b` took the
same. CI's `.ci/run` took 20 min at 8 threads on `bbb263f` (a clean clone
with an empty HOME).
