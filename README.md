# Carrier-ID burst detector (`cid_top`, `cid_top_l32`)

`cid_top` combines weak bursts of a satellite carrier's identification code
coherently. Snippets of up to 512 complex samples arrive on a 48-bit
valid/ready stream at one sample a cycle. Each is derotated by its carrier's
frequency estimate, correlated against the carrier's code at 24 lags
(`cid_top`) or at the planned 32 lags (the derivative `cid_top_l32`),
realigned in phase and frequency to the carrier's accumulated reference, and
added to the carrier's accumulators. At the end of an integration the peak is
compared with the carrier's threshold and a 64-bit event is posted. Codes,
thresholds and loop gains arrive over a byte-wide register ring, and a
144-bit pass-through bus crosses the block in two register stages. The block
is flat, in sky130hd at 80 MHz, with seven SRAM macros. Both levels are
built from the same RTL, scripts and checks; `LEVEL=cid_top_l32` on make's
command line selects the derivative.

![Routed cid_top, cells coloured by unit, with the clock tree, spare cells and SRAMs apart](runs/layout.png)

The picture is the final database of release 1.4's build
(runs/2026-12-25_release_1_4.rst), drawn by `make picture
PICTURE_DB=build/cid_top/final.odb` in that build. The derivative's final
database from its freeze run (runs/2026-12-26_derivative_l32_freeze.rst) is
below, drawn by `make picture LEVEL=cid_top_l32` in that build.

![Routed cid_top_l32 from its freeze run, cells coloured by unit](runs/layout_cid_top_l32.png)

## Status

The latest release is still **release 1.4** (commit `8b43fac`) of `cid_top`.
The 32-lag derivative `cid_top_l32` is at its freeze, not released: its
freeze run ends at SIGNOFF FAIL on one timing item, which stands in
`signoff/pending` (see "The 32-lag derivative" below). Open: the derivative's
setup miss, its closure and release 1.5. Main's flow for `cid_top` still
gives release 1.4's final netlist, DEF and GDS byte for byte (freeze run at
`90b8143`).

Release 1.4 (commit `8b43fac`) is layout revision 2,
the RTL that carries revision 1's function (`CONFIG` reads 0x00000218,
`STATUS` bit 2 is event pending) with power and area recovered, signed off
at its own outline of 2,776.56 x 1,735.36 um with every own check passing.
Main's flow differs from the release commit by one refactor (`24d5e75`: one
locked legalization, one pass-through flop walk, the SRAM gate check's
logs) and by the level variable that serves the derivative. Neither changes
`cid_top`'s layout: in the derivative's freeze run at `90b8143`, every stage
database of `cid_top` and its final netlist, DEF and GDS equal release 1.4's
byte for byte.

| Revision | `CONFIG` reads | `STATUS` bit 2 | Masks | Sign-off | Where |
|---|---|---|---|---|---|
| 0 (release 1.1) | 0x00000018 | 0 | every layer | SIGNOFF PASS cid_top: 28 passed, `--release` 30 passed (release 1.3's rebuild) | commit `1ba5425`; package by `make handoff-rev0` at `3abbcf7` |
| 1 (release 1.2, superseded) | 0x00000118 | event pending | li1 to met3 | SIGNOFF OPEN cid_top_rev1: 29 passed; open: electrical | runs/2026-12-24_release_1_2.rst |
| 1 (release 1.3) | 0x00000118 | event pending | every base layer, li1 to met4 | SIGNOFF PASS cid_top_rev1: 29 passed, `--release` 31 passed | commit `3abbcf7`; package by `make handoff` there |
| 2 (reference layout) | 0x00000218 | event pending | every layer (new layout) | at `fa167fc`: SIGNOFF FAIL cid_top: 28 passed; failed: electrical. Rebuilt at `717809b`: SIGNOFF PASS cid_top: 29 passed | runs/2026-12-25_revision_2_reference.rst |
| 2 (freeze run) | 0x00000218 | event pending | every layer (new layout) | at `f86142a`: SIGNOFF PASS cid_top: 29 passed, `goals` met; two own checks missed | runs/2026-12-25_revision_2_freeze.rst |
| 2 (release 1.4) | 0x00000218 | event pending | every layer (new layout) | SIGNOFF PASS cid_top: 29 passed, every own check passes; `--release`: SIGNOFF PASS cid_top: 30 passed | commit `8b43fac`; package by `make handoff` there |

The release build was one `make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` in a fresh clone at `8b43fac` beside the locked
limits, from an empty build folder, after `signoff lock` had passed there,
16:38 to 18:29 (111 min). The command ended **SIGNOFF PASS cid_top: 29
passed; not applicable: frozen, rebuilt, levels, faults, record**, with
`lock` and `goals` (9 of 9) passing, and every own check passed with its
failing cases, so `make signoff` exited 0. `signoff run signoff/cid_top.toml
--release` on that build ended **SIGNOFF PASS cid_top: 30 passed; not applicable: frozen, rebuilt, levels, faults**, with `lock` and `record` (18 of 18) judged. A second build of the same
commit beside it gave the same final netlist, DEF and GDS
(runs/2026-12-25_release_1_4.rst has the checksums). `make handoff` packaged
it (views check passes, four damaged copies fail). `signoff/pending` is empty.

| Figure | Release 1.3, rev. 1 (`3abbcf7`) | Rev. 2 reference (`fa167fc`) | Rev. 2 freeze (`f86142a`) | Release 1.4 (`8b43fac`) |
|---|---|---|---|---|
| synthesized cells | 66,840 | 68,321 | 55,552 | 55,552 |
| die (um) | 2,815.66 x 1,759.84 | 2,815.66 x 1,759.84 | 2,776.56 x 1,735.36 | 2,776.56 x 1,735.36 |
| cell area (sign-off) | 753,320 um2 | 767,421 um2 | 744,250 um2 | 744,010 um2 |
| workload power | 118.98 mW | 119.40 mW | 85.57 mW | 85.71 mW |
| clock / sequential / combinational / macro | 17.18 / 21.00 / 18.81 / 61.99 mW | 17.40 / 20.99 / 19.01 / 61.99 mW | 14.97 / 15.57 / 16.69 / 38.34 mW | 15.16 / 15.58 / 16.64 / 38.34 mW |
| setup, ss; hold, ff | +0.301 ns; +0.036 ns | +0.317 ns; +0.030 ns | +0.184 ns; +0.037 ns | +0.384 ns; +0.032 ns |
| wire length | 3,861,300 um | 4,017,110 um | 3,657,266 um | 3,653,800 um |
| sample inputs at placement (margin 1.0 ns) | 1.457 ns | 1.080 ns (rebuild `717809b`) | 0.721 ns | 1.603 ns |
| own checks | pass | pass (at `fa167fc`) | two missed | pass |

Each column is that run's own sign-off; release 1.3's sample input figure was
read from its revision 0 database, which revision 1 keeps. The recovery's
goals (workload power at most 100.0 mW, at most 62,000 synthesized cells) are
met by the release: 85.71 mW and 55,552 cells.

### The 32-lag derivative

`cid_top_l32` is the same block at the planned 32 lags (design plan, "The
32-lag derivative"), with `CONFIG` reading 0x00000220. Its RTL and synthesis
settings were frozen at `823209b`; the freeze commit `90b8143` only gives each
level its own `CELL_AREA` in the Makefile. Its synthesis (59,900 cells,
497,911 um2) sizes a die of 2,798.18 x 1,748.96 um at 46.02%. The freeze run
was one `make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` in a fresh clone
at `90b8143` beside the locked limits, from an empty build folder, after
`signoff lock` had passed, with both levels side by side at 7 threads each,
00:46 to 02:48 (122 min):

    SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL cid_top_l32 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every own check of both levels passed with its failing cases. The
derivative's one miss is setup at ss in func, -0.046 ns on 2 of 21,955
endpoints (the combiner's `sum_i[1]_reg` to `combiner_wdata_i[4]_reg`,
through two hold delay cells in front of all of the register's loads); it
stands in `signoff/pending` and is the next work. Its locked limits have no
die area window yet. Record: runs/2026-12-26_derivative_l32_freeze.rst, and
the trials before the freeze in runs/2026-12-26_derivative_l32_trials.rst.

## Targets and results

Figures in the third column are release 1.4's build (commit `8b43fac`)
unless the row says otherwise. The last column is the derivative's freeze run
(commit `90b8143`), which gave `cid_top` the same figures as release 1.4.

| Target | Requirement | Measured, `cid_top` | Source | `cid_top_l32`, freeze run |
|---|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.384 ns in func at ss (`u_correlator.g_broadcast[0].copy_i[1]_reg` to `u_correlator.g_lag[1].accumulator_i[18]_reg`), +6.04 ns in shift; extracted by sign-off, propagated clocks | release build | missed: -0.046 ns in func at ss on 2 endpoints (`sum_i[1]_reg` to `combiner_wdata_i[4]_reg`), pending; +5.70 ns in shift |
| Hold | met at every corner | +0.032 ns worst (ff, `scan_in[2]` to `u_rotator.capture0[16]_reg/SCD`); SRAM pins timed on their typical-only view | release build | +0.037 ns worst (ff, `peak_count[121]_reg` to `floor[19]_reg/SCD`) |
| Ring clock, pass-through clock | 25 MHz, 100 MHz | met, `pt_clk` outputs with 3.62 ns to spare | release build | met, `pt_clk` outputs with 3.62 ns to spare |
| Uncertainty, port delays | setup 3% of each period, hold 50 ps; 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs; `sdc`, `constrained` and `slack` pass on the routed layout; at detailed placement every judged group has its 1.0 ns (`smp_` inputs 1.603 ns, `check-port-paths`) | release build | the same SDCs; `sdc`, `constrained` pass; at detailed placement `smp_` inputs 1.149 ns |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | 109.38 ps at tt, SRAM clock pins 61 to 83 ps; `clk` port registers within 0.393 ns at ss (`clocks`) | release build | 119.56 ps at tt, SRAM clock pins 60 to 83 ps; `clk` port registers within 0.248 ns at ss |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains, chain check and scan shift simulation pass on the final netlist | release build | nine chains, chain check and scan shift simulation pass |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,776.56 x 1,735.36 um, 45.95% with the frozen synthesis; `die_area_um2` and `die_aspect` in `goals` | release build | 2,798.18 x 1,748.96 um, 46.02% with its frozen synthesis; aspect 1.5999 in `goals`, no area window locked yet |
| Edges, layers | stream and bus west, events and bus east, ring, clocks, scan north; signals met1 to met4 | floorplan check passes on the final database: 0 logic cells in the macro channels (whole boxes), the 14 SRAM clock gates and their buffers FIRM in their clock tree places (`check-sram-gates`) | release build | floorplan check and `check-sram-gates` pass on the final database |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `antenna`, `drc` and `lvs` pass | release build | 0 router violations; `routing`, `antenna`, `drc` and `lvs` pass |
| Slew and load | the SDC's 0.75 ns | met, worst 0.583 ns at ss (`u_sample0` `addr0[7]`); capacitance and fanout met | release build | met, worst 0.629 ns at ss (`u_sample0` `addr1[1]`) |
| Static IR drop | within 3% per rail | 0.267% (vccd1) and 0.277% (vssd1) at 85.71 mW, fed at the die's strap ends | release build | 0.289% (vccd1) and 0.290% (vssd1) at 91.29 mW, its own feed points |
| Workload power, synthesized cells | at most 100.0 mW and 62,000 (the recovery's goals) | 85.71 mW and 55,552 | release build (`goals`) | 91.29 mW against at most 100.0 (`goals`); 59,900 cells, within the size check's ceiling (1.5 x 72,000) |
| Realignment latency | at most 21 cycles | 20 cycles | `make test-latency`, in CI and in `make signoff` | 20 cycles (the 449-then-64 chain measured); a chain of short snippets is held at 32 lags |
| Pass-through latency, sustained rate | exactly 2 cycles; one snippet every 640 cycles | 2; one every 512 cycles | sign-off bench | 2; one every 512 cycles |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | release build | 0 in all three |
| Size | about 36,000 cells (an estimate) | 55,552 cells at 24 lags (460,079 um2), within the size check's ceiling | release build | 59,900 cells at 32 lags (497,911 um2) |
| Repeatable layout | the released layout rebuilds from its commit | two builds of `8b43fac` at 7 threads gave the same final netlist, DEF and GDS; releases 1.1 and 1.3 rebuilt byte for byte at 7 threads before | release build | not shown: its detailed placement differed once with equal inputs (three runs of four agree) |

### Rebuilding releases

Each release is rebuilt from its own commit with the limits committed there:
`git clone` this repository, `git checkout 8b43fac` (release 1.4), `3abbcf7`
(release 1.3) or `1ba5425` (release 1.1), make `build` an empty folder, and
run `make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`, then
`make handoff`. For release 1.4 do it in a clone beside the locked limits and
run `signoff lock` there first, so that `lock` is judged. For releases 1.1
and 1.3 use a clone where no locked folder is reached (sign-off looks for one
beside the checkout), since the locked limits are now revision 2's; `lock`
then reports not applicable, and every other check judges the release as it
was. At `3abbcf7`, `make handoff` packages revision 1 and `make handoff-rev0`
revision 0. Release 1.3's build gave release 1.1's final netlist, DEF and GDS
byte for byte.

### Items

| Item | State |
|---|---|
| Revision 2's function | closed: model, case generator, RTL, bench, cases and model tests carry it with number 2; every bench run, coverage and the mutant draws pass; the new lines' 10 mutants are killed (`make check-new-lines`) |
| Revision 2 against revision 1 | closed: `make check-revision-equivalence` proves every register and output equal with the read value's bits 15:8 cut and the SRAM clock gates taken as open, those bits different only by the revision numbers, and every SRAM clock gate open exactly when its port is selected; a copy with bit 16 set and a copy with a port-0 gate held open fail (all in `make test`) |
| SRAM clocks gated by port select | closed: each used port behind its own gate, the five never-selected ports gated by `scan_en`; clock tree stage feeds the gates through a relay and a buffer each |
| Clock gates for the enable flops | closed: 58 gates on groups of three or more, SRAM-input and port registers left ungated |
| Synthesis for size | closed: ABC's delay mapping without its buffering and sizing, Kogge-Stone adders only in the realignment, rotator and combiner; 55,552 cells at the freeze (sign-off's count) |
| Mapping by unit, Booth rotator | measured and left out (design plan, "Recovery of revision 2") |
| Pass-through repeaters, operand isolation | measured and left out: three `buf_12` a bit held the budgets but cost slew (0.370 against 0.342 ns) and 0.21 ns of hold margin at global route; sign-off's power on the trial's detail-routed database gave the pass-through 10.32 mW against the release's 10.60 mW; operand isolation not tried (record "Release 1.4 trials") |
| SRAM clock gates outside the channels | closed: placed at global placement with their whole box outside the channels and held FIRM, their buffers beside them; floorplan check reads whole boxes; `make check-sram-gates` on the release build |
| Sample input margin at placement | closed: global placement weights the port groups by the 1.0 ns margin and moves far capture registers beside their logic; 1.603 ns on the release build |
| Rebuffer chains, held write pin nets, antenna repair holding FIRM cells | closed: each found in a trial, fixed in the flow and seen on the release build |
| Spare cells by distance | closed: placed after the repair at global route, cover checked on the final database in `make signoff` (`make check-spare-cover`) |
| Mop-up buffer off the macros; fold-ins (`behind_gate`, `set_sram_margins`, shared elaboration, mutant script runs every draw) | closed |
| Revision 2's outline | closed: frozen at `f86142a`, die 2,776.56 x 1,735.36 um, feed points taken again |
| Freeze run | SIGNOFF PASS with `goals` met, two own-check misses; both closed in release 1.4 |
| Release 1.4 | closed: SIGNOFF PASS and every own check at `8b43fac`, `--release` SIGNOFF PASS (30 passed), two builds equal, hand-off packaged; `signoff/pending` empty |
| Reference layout | closed as the baseline: SIGNOFF FAIL on `electrical` (one net) at `fa167fc`, recorded with its rows; the rebuild at `717809b` is SIGNOFF PASS |
| Specification, RTL of every unit, bench, coverage, mutants, latency, scan, four-state, clock trees, routing, GDS, DRC, LVS, equivalence, gate-level bench, power, IR drop | closed on release 1.4's build |
| Derivative `cid_top_l32`: levels | closed: one `LEVEL` variable, the design description's `CID_TOP_L32` define and written-out module lines; every stage, check and hand-off script takes the level's name, description and folders; `cid_top` unchanged (freeze run) |
| Derivative: function at 32 lags | closed: model and cases at 32 lags (tests/cases_l32), bench 16 of 16, coverage, mutants with release 1.4's four survivors, survivor probes, short_snippets, new lines' mutants, latency 20 cycles with the 449-then-64 chain measured, queue index proof at 32 lags, four-state and scan shift on its final netlist |
| Derivative: limits only 32 lags reach | closed: bench checks of the combine time (32 cycles a segment, 315 cycles after a full snippet's last sample), back-to-back 65-sample snippets, and all 256 partial and 512 combiner words; the reference-lag select argued in the interface specification |
| Derivative: size and timing before the freeze | closed: 59,900 cells (the plan's estimate 60,500), the correlator +3,569 cells at 32 lags; first layout at global route -0.020 ns, correlator +0.067 ns; no RTL or floorplan change needed (runs/2026-12-26_derivative_l32_trials.rst) |
| Derivative: freeze and full run | closed: frozen at `823209b`, freeze run at `90b8143`, SIGNOFF FAIL on `slack` only, every own check passes |
| Derivative: setup at ss | open: -0.046 ns on 2 endpoints, two hold delay cells in front of a combiner register's loads; in `signoff/pending` |
| Derivative: closure and release 1.5 | open |
| Synthesis warnings | 180 "used but has no driver" on the combiner's queue read trees, with the reason in the design plan, section "Synthesis"; `make check-fifo-index` proves the indexes stay within the queues |

Known weaknesses, all open: the derivative's detailed placement did not
repeat once with equal inputs (`optimize_mirroring` mirrored 29,817
instances in its first layout and 29,815 in the freeze run and in two later
runs of the stage; the cause was not found), so its layout is not yet shown
to rebuild; at 32 lags a carrier's chain of short snippets 24
cycles apart (65 to 128 samples) is held by the sequencer for a partial bank
where 24 lags are not, which the latency rule excludes but which delays those
snippets' updates; the derivative's die area window is not in its locked
limits yet; builds were compared at 7 threads only; which
container in Yosys's `splitnets` carries the changing order was not found;
SRAM figures rest on the typical-only view; the delay-mapped count moves by a
few percent with small RTL changes (the SRAM gates add 28 cells, yet one
trial synthesized 1,818 fewer); the mutant draw's new survivor (an SRAM
port-0 gate held open) is invisible to every bench run and is caught only by
the revision proof's gate part; the register gates deepen the clock tree (in
the trial, latest latency 7.40 against 5.59 ns, hold buffers 2,261 against
951), which the tree builder's gate balancing was not tuned to reduce; the
spare rounds after the first are capped at six and the rule of half the reach
was tried on three layouts only; the route repair's legalization can leave a
resized cell against a locked tie cell's padding (the repeater trial stopped
twice on it, the release builds did not meet it, the cause was not found); the
tree stage's second setup repair makes rebuffer chains again (41 cells in the
release build), which are removed without a third repair; the revision equivalence proof needs the git
history with release 1.3's commit; shape-only repeated code in the probes,
bench, hand-off scripts and doc tools was not examined.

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
check-revision-equivalence`), each with its failing case (the proof has two:
`CONFIG` bit 16 set, and an SRAM port-0 clock gate held open), the realignment
latency check and its failing case, the short_snippets run and the survivor
probes on the realign_backlog and bench runs with their failing cases, the
flow through scan stitching (global placement not timing driven), the
approved-cell, floorplan and scan chain checks with their failing cases,
`signoff run --early` on the stitched database, and the combiner's queue
index proof with its failing case. `.ci/run` installs what is missing and
calls it. The equivalence proof reads release 1.3's commit from the git
history, so it needs a clone with that history.

`make test` also runs the derivative beside `cid_top`: its sign-off
function run (`signoff/cid_top_l32.toml`), its flow through scan stitching
with the same checks and `signoff run --early`, the latency check, the queue
index proof at 32 lags with its failing case, the survivor probes and the
short_snippets run. The checks run side by side, each before its own failing
case.

Other targets: `make cases` (regenerate tests/cases and tests/cases_l32 from
the model), each flow
stage by name (`synth`, `floorplan`, `place`, `scan_chains`, `clock_tree`,
`global_route`, `detail_route`, `route_repair`, `route_mopup`, `finish`,
`gds`; each writes a checkpoint under `build/cid_top/`, or `build/cid_top_l32/`
with `LEVEL=cid_top_l32`, and is redone only when the checksum of its inputs
changes), `make signoff` (for both levels side by side, 7 threads each: builds
the GDS, runs the whole sign-off and then the project's own checks on the
final database and netlist: approved cells, floorplan, port paths, scan
chains, four-state and scan shift simulations, latency, spare cover, SRAM
clock gates; `make signoff-cid_top` or `signoff-cid_top_l32` builds one
level), `make handoff` (this tree's hand-off
package under `build/handoff`, from its database and its sign-off run's
reports, with its manifest), `make views`, `make build-checksums`, `make
picture`, `make unit-sizes`, `make integration-tables`, and for the
recovery study `make power-breakdown`, `gating-share`, `cell-breakdown`
(analysis/breakdown.mk), `make stage-report` (analysis/trial.mk),
`SYNTH_MAPPING=delay|area` and `SYNTH_ADDERS=kogge-stone|brent-kung`
(the trials' synthesis settings; the defaults are `delay_unsized` and
`mixed`), `make outline-table`,
`spare-plan`, `spare-shrink`, `reach-measure`, `reach-fit` (eco/spares.mk)
and `make spare-reach` (eco/eco.mk), each with a `-detects` failing case
where it judges. The general procedures for changes after sign-off are in
`eco/common.tcl`; revision 1's ECO, its patch and targets stay at release
1.3's commit.

In release 1.4's build at 7 threads, beside its second build, synthesis to
GDS took 79 min, the sign-off 24 min and the own checks 8 min, 111 min in all
(the freeze build took 132 min alone). The `--release` call took 24
min and `make handoff` 12 min at 4 threads. The derivative's freeze run
built and signed off both levels side by side in 122 min. CI's `.ci/run`
passed in 22 min at 4 threads on `8292996`, in 18 min at 8 threads on
`d8c2f81` and in 17 min at 6 threads on `24d5e75`; with the derivative, in 32
min at 8 threads on `784b0ec` with the checks after the function runs, and in
14 min at 8 threads on `25981f1` with every check side by side, and in 13
min on `385d1bc` (clean clones with an empty HOME).
