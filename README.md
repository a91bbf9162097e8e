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

The pictures are each level's final database of the antenna layout
(runs/2026-12-27_antenna_layout.rst; `cid_top` at `613cb85`, `cid_top_l32`
finished at `dfaf9d7`), each drawn by `make picture` in its build.

![Routed cid_top_l32, cells coloured by unit](runs/layout_cid_top_l32.png)

## Status

Main carries the antenna change (commits `a4bb5be` to `613cb85`; record
runs/2026-12-27_antenna_layout.rst). The core-reset layout at `0d359f5`
breaks the technology LEF's side-area ratio in its GDS on 13 nets of
`cid_top` and 17 of `cid_top_l32`, which `check_antennas` and sign-off's
`antenna` check passed: the kit's LEF gives the antenna diode's pin a gate
area, so every diode that the repair added lowered the ratio that the
checker read, while in the GDS it only raises the limit. The flow now reads
a run-time copy of the cell LEF without that gate area, gives each SRAM input
the gate area that the macro's own GDS joins to it (0.6 um2, clocks 0.222),
runs jumper-only rounds before the diode rounds at global route, and `make
signoff` extracts the final GDS with the cells' and SRAMs' own layout and
judges every metal's side-area ratio as the wafer stands once that metal is
etched (`make check-gds-antenna`, with eight drawn failing and passing cases
in `make test`).

Both levels were laid out again with this flow, once each, from an empty
build folder: `cid_top` at `613cb85`; `cid_top_l32` to its route repair at
`613cb85` and from the route mop-up stage on at `dfaf9d7` (the mop-up
script's instance lookup was mended there; the earlier stages' inputs are the
same at both commits). They ended:

    SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cid_top_l32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`make check-gds-antenna` on each level's final GDS finds no piece of li1 to
met5 over the technology LEF's side-area ratio (`cid_top` 864 s,
`cid_top_l32` 912 s at 7 threads); on the same flow before the change it
found 55 on `cid_top` at detailed routing.

Every other own check of both levels passed on this layout (`make
signoff-base`, status 0); the realignment latency still misses
at both levels (worst 284 cycles at 24 lags and 364 at 32 in the project's
cases, against 21) and stands in `signoff/pending`, so neither level is
signed off as a whole and nothing from this layout is released. The latest
release is still **release 1.4** (commit `8b43fac`), built with the kit's
diode model; its GDS was not checked for antennas.

Open: the realignment latency of held snippets at both levels; a release of
this layout (a second build, `--release` and the hand-off package were not
run); releases 1.1 to 1.4 not checked for antennas in their GDS.

Release 1.4 (commit `8b43fac`) is layout revision 2, the RTL that carries
revision 1's function (`CONFIG` reads 0x00000218, `STATUS` bit 2 is event
pending) with power and area recovered, signed off at its own outline of
2,776.56 x 1,735.36 um with every own check passing. The core-reset change
keeps that outline, the frozen synthesis area that sizes it and the layout
revision number.

| Revision | `CONFIG` reads | `STATUS` bit 2 | Masks | Sign-off | Where |
|---|---|---|---|---|---|
| 0 (release 1.1) | 0x00000018 | 0 | every layer | SIGNOFF PASS cid_top: 28 passed, `--release` 30 passed (release 1.3's rebuild) | commit `1ba5425`; package by `make handoff-rev0` at `3abbcf7` |
| 1 (release 1.2, superseded) | 0x00000118 | event pending | li1 to met3 | SIGNOFF OPEN cid_top_rev1: 29 passed; open: electrical | runs/2026-12-24_release_1_2.rst |
| 1 (release 1.3) | 0x00000118 | event pending | every base layer, li1 to met4 | SIGNOFF PASS cid_top_rev1: 29 passed, `--release` 31 passed | commit `3abbcf7`; package by `make handoff` there |
| 2 (reference layout) | 0x00000218 | event pending | every layer (new layout) | at `fa167fc`: SIGNOFF FAIL cid_top: 28 passed; failed: electrical. Rebuilt at `717809b`: SIGNOFF PASS cid_top: 29 passed | runs/2026-12-25_revision_2_reference.rst |
| 2 (freeze run) | 0x00000218 | event pending | every layer (new layout) | at `f86142a`: SIGNOFF PASS cid_top: 29 passed, `goals` met; two own checks missed | runs/2026-12-25_revision_2_freeze.rst |
| 2 (release 1.4) | 0x00000218 | event pending | every layer (new layout) | SIGNOFF PASS cid_top: 29 passed, every own check passes; `--release`: SIGNOFF PASS cid_top: 30 passed | commit `8b43fac`; package by `make handoff` there |
| 2 with the core-reset change (not released) | 0x00000218 | event pending | every layer (new layout) | at `4815973`: SIGNOFF PASS cid_top: 29 passed; own checks pass but the realignment latency (listed) | runs/2026-12-26_core_reset_layout.rst |

Release 1.4's build was one `make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` in a fresh clone at `8b43fac` beside the locked
limits, from an empty build folder, 16:38 to 18:29 (111 min), and ended
**SIGNOFF PASS cid_top: 29 passed**, with every own check passing;
`--release` ended **SIGNOFF PASS cid_top: 30 passed**, a second build gave
the same final netlist, DEF and GDS (runs/2026-12-25_release_1_4.rst has the
checksums), and `make handoff` packaged it.

| Figure | Release 1.3, rev. 1 (`3abbcf7`) | Rev. 2 reference (`fa167fc`) | Rev. 2 freeze (`f86142a`) | Release 1.4 (`8b43fac`) | Core-reset layout (`4815973`) | Antenna layout (`613cb85`) |
|---|---|---|---|---|---|---|
| synthesized cells | 66,840 | 68,321 | 55,552 | 55,552 | 56,089 | 56,089 |
| die (um) | 2,815.66 x 1,759.84 | 2,815.66 x 1,759.84 | 2,776.56 x 1,735.36 | 2,776.56 x 1,735.36 | 2,776.56 x 1,735.36 | 2,776.56 x 1,735.36 |
| cell area (sign-off) | 753,320 um2 | 767,421 um2 | 744,250 um2 | 744,010 um2 | 746,137 um2 | 745,792 um2 |
| workload power | 118.98 mW | 119.40 mW | 85.57 mW | 85.71 mW | 86.11 mW | 86.21 mW |
| clock / sequential / combinational / macro | 17.18 / 21.00 / 18.81 / 61.99 mW | 17.40 / 20.99 / 19.01 / 61.99 mW | 14.97 / 15.57 / 16.69 / 38.34 mW | 15.16 / 15.58 / 16.64 / 38.34 mW | 15.19 / 15.61 / 16.96 / 38.34 mW | not read |
| setup, ss; hold, ff | +0.301 ns; +0.036 ns | +0.317 ns; +0.030 ns | +0.184 ns; +0.037 ns | +0.384 ns; +0.032 ns | +0.163 ns; +0.041 ns | +0.188 ns; +0.041 ns |
| wire length | 3,861,300 um | 4,017,110 um | 3,657,266 um | 3,653,800 um | 3,765,582 um | 3,767,400 um |
| sample inputs at placement (margin 1.0 ns) | 1.457 ns | 1.080 ns (rebuild `717809b`) | 0.721 ns | 1.603 ns | 1.976 ns | 1.976 ns |
| own checks | pass | pass (at `fa167fc`) | two missed | pass | pass but latency (listed) | pass but latency (listed); GDS antenna check passes |

Each column is that run's own sign-off; release 1.3's sample input figure was
read from its revision 0 database, which revision 1 keeps.

### The 32-lag derivative

`cid_top_l32` is the same block at the planned 32 lags (design plan, "The
32-lag derivative"), with `CONFIG` reading 0x00000220. Its RTL and synthesis
settings were frozen at `823209b` and its outline at the freeze commit
`90b8143`: its frozen synthesis area (497,911 um2) sizes a die of 2,798.18 x
1,748.96 um at 46.02%. The freeze run ended SIGNOFF FAIL on setup only
(-0.046 ns on 2 endpoints behind two hold delay cells; record
runs/2026-12-26_derivative_l32_freeze.rst). The layout of the core-reset
change, on the same outline, meets setup (+0.273 ns) and ended SIGNOFF PASS,
29 passed, as did the antenna layout (+0.228 ns). Its locked limits have no die area window yet. Record of the
trials before the freeze: runs/2026-12-26_derivative_l32_trials.rst.

## Targets and results

The columns come from the antenna layout (runs/2026-12-27_antenna_layout.rst:
`cid_top` at `613cb85`, `cid_top_l32` finished at `dfaf9d7`), unless the row
says otherwise.

| Target | Requirement | `cid_top` | Source | `cid_top_l32` |
|---|---|---|---|---|
| Core clock | 80 MHz at ss, 1.60 V, 100 C with OCV | met: setup +0.188 ns in func at ss (`integ[43]_reg` to `evt_data[15]_reg`), +6.29 ns in shift; extracted by sign-off, propagated clocks | sign-off | met: +0.228 ns (`sum_q[4]_reg` to `combiner_wdata_q[26]_reg`), +5.99 ns in shift |
| Hold | met at every corner | +0.041 ns worst (ff, `ref_data_i[31]_reg` to `thresh[473]_reg` scan input); SRAM pins timed on their typical-only view | sign-off | +0.022 ns worst (ff, `u_correlator.start_delay_carrier[12]_reg` to `u_correlator.active_carrier[0]_reg`) |
| Ring clock, pass-through clock | 25 MHz, 100 MHz | met, `pt_clk` outputs with 3.70 ns to spare | sign-off | met, 3.65 ns to spare |
| Uncertainty, port delays | setup 3% of each period, hold 50 ps; 5.6 / 5.0 / 20 / 4.0 ns | in both SDCs; `sdc`, `constrained` and `slack` pass on the routed layout; at detailed placement every judged group has its 1.0 ns (`smp_` inputs 1.976 ns, `check-port-paths`) | sign-off, own check | the same; `smp_` inputs 1.249 ns |
| Clock-pin slew, port skew | 150 ps at tt; port registers within 0.5 ns of their mean | 103.2 ps at tt; `clk` port registers within 0.406 ns at ss (`clocks`) | sign-off | 105.15 ps at tt; within 0.405 ns at ss |
| Modes | func, and shift at 25 MHz on 8 + 1 chains | nine chains, chain check and scan shift simulation pass on the final netlist | own checks | the same |
| Outline | rectangle 1.6:1, 46% starting utilization | 2,776.56 x 1,735.36 um, 46.00% with this synthesis (45.95% with the frozen one that sizes it); `die_area_um2` and `die_aspect` in `goals` | sign-off | 2,798.18 x 1,748.96 um, frozen at 46.02%; aspect 1.5999 in `goals`, no area window locked yet |
| Edges, layers | stream and bus west, events and bus east, ring, clocks, scan north; signals met1 to met4 | floorplan check passes on the final database: 0 logic cells in the macro channels (whole boxes), the 14 SRAM clock gates and their buffers FIRM in their clock tree places (`check-sram-gates`) | own checks | the same |
| Routing, DRC, LVS, antennas | clean | 0 router violations; `routing`, `parasitics`, `antenna` (on the database, with the corrected diode and SRAM views), `drc` and `lvs` pass; `make check-gds-antenna`: no piece over the side-area ratio in the final GDS | sign-off, own check | the same: sign-off's checks pass; `make check-gds-antenna`: no piece over the ratio |
| Slew and load | the SDC's 0.75 ns | met, worst 0.534 ns at ss (`u_code` `addr0[5]`); capacitance and fanout met | sign-off | met, worst 0.556 ns at ss (`u_code` `addr0[5]`) |
| Static IR drop | within 3% per rail | 0.272% (vccd1) and 0.278% (vssd1) at 86.21 mW, fed at the die's strap ends | sign-off | 0.293% and 0.294% at 92.21 mW, its own feed points |
| Workload power, synthesized cells | at most 100.0 mW and 62,000 (the recovery's goals) | 86.21 mW and 56,089 (`goals`, 9 of 9) | sign-off | 92.21 mW against at most 100.0 (`goals`, 6 of 6); 59,548 cells |
| Realignment latency | at most 21 cycles | **missed**: worst 284 cycles, 274 snippets over 21, every one held by the sequencer (latency, lengths and realign runs; not held: 20); one carrier alone 24 cycles apart: 449, 64, then 512 samples gives 176 | `make test-latency`, in CI and in `make signoff`; pending | **missed**: worst 364 cycles, 278 over; one carrier alone: 256 (449, 64, 512) |
| Core reset at the ports | no transfer while the logic behind a port is in reset; a performed write never answered "not done" | met: `reset_sweep` (116 `CODE` writes across a core reset, 59 answered 0 with the word written, 57 answered 1 with it unchanged) and `make check-reset-transfers` (0 transfers into logic in reset; 60 samples and 30 events at the third edge) | sign-off bench, own probe | met: the same run and probe (56 samples, 30 events) |
| Pass-through latency, sustained rate | exactly 2 cycles; one snippet every 640 cycles | 2; one every 512 cycles | sign-off bench | 2; one every 512 cycles |
| Approved cells | zero banned instances | 0 in the synthesized netlist, the final database and the final netlist | own checks | 0 in all three |
| Spare cells | a cluster within 70 um of every register's D driver | 9,805 registers covered by 265 clusters | own check | 10,749 registers, 280 clusters |
| Size | about 36,000 cells (an estimate) | 56,089 cells at 24 lags (462,191 um2), within the size check's ceiling | sign-off | 59,548 cells at 32 lags |
| Repeatable layout | the released layout rebuilds from its commit | not shown for this layout (one build); release 1.4's two builds were equal, as were releases 1.1 and 1.3 | release records | not shown: one build, and its detailed placement differed once with equal inputs in the trials |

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
| Revision 2 against revision 1 | closed: `make check-revision-equivalence` proves every register and output equal with the read value's bits 15:8 cut and the SRAM clock gates taken as open, those bits different only by the revision numbers, and every SRAM clock gate open exactly when its port is selected; revision 1's RTL takes the core-reset change as a patch (checks/formal/core_reset_mend.patch) as revision 2 does; a copy with bit 16 set and a copy with a port-0 gate held open fail (all in `make test`) |
| SRAM clocks gated by port select | closed: each used port behind its own gate, the five never-selected ports gated by `scan_en`; clock tree stage feeds the gates through a relay and a buffer each |
| Clock gates for the enable flops | closed: 58 gates on groups of three or more, SRAM-input and port registers left ungated |
| Synthesis for size | closed: ABC's delay mapping without its buffering and sizing, Kogge-Stone adders only in the realignment, rotator and combiner; 55,552 cells at the freeze (sign-off's count) |
| Mapping by unit, Booth rotator | measured and left out (design plan, "Recovery of revision 2") |
| Pass-through repeaters, operand isolation | measured and left out: three `buf_12` a bit held the budgets but cost slew (0.370 against 0.342 ns) and 0.21 ns of hold margin at global route; sign-off's power on the trial's detail-routed database gave the pass-through 10.32 mW against the release's 10.60 mW; operand isolation not tried (record "Release 1.4 trials") |
| SRAM clock gates outside the channels | closed: placed at global placement with their whole box outside the channels and held FIRM, their buffers beside them; floorplan check reads whole boxes; `make check-sram-gates` on the release build |
| Sample input margin at placement | closed: global placement weights the port groups by the 1.0 ns margin and moves far capture registers beside their logic; 1.603 ns on the release build |
| Rebuffer chains, held write pin nets, antenna repair holding FIRM cells | closed: each found in a trial, fixed in the flow and seen on the release build |
| Spare cells by distance | closed: placed after the repair at global route, topped up in the route check stage for registers that the later repairs left beyond the reach (one cluster at each level in the core-reset layout), cover checked on the final database in `make signoff` (`make check-spare-cover`) |
| Mop-up buffer off the macros; fold-ins (`behind_gate`, `set_sram_margins`, shared elaboration, mutant script runs every draw) | closed |
| Revision 2's outline | closed: frozen at `f86142a`, die 2,776.56 x 1,735.36 um, feed points taken again |
| Freeze run | SIGNOFF PASS with `goals` met, two own-check misses; both closed in release 1.4 |
| Release 1.4 | closed: SIGNOFF PASS and every own check at `8b43fac`, `--release` SIGNOFF PASS (30 passed), two builds equal, hand-off packaged; `signoff/pending` empty |
| Reference layout | closed as the baseline: SIGNOFF FAIL on `electrical` (one net) at `fa167fc`, recorded with its rows; the rebuild at `717809b` is SIGNOFF PASS |
| Specification, RTL of every unit, bench, coverage, mutants, scan, four-state, clock trees, routing, GDS, DRC, LVS, equivalence, gate-level bench, power, IR drop | closed on the core-reset layout (`4815973`), as on release 1.4's build |
| Core reset: a `CODE` write at the reset's start answered "not done" though performed | closed: the code memory is not enabled while the core is in reset (`7f9212b`); `reset_sweep` fails 4 of 116 tries on the RTL before it and passes after |
| Core reset: stream transfers into logic in reset | closed: the ingress and the event queue take the reset a cycle after the rest of the core, the ports' registers fall with the core's reset (`7f9212b`); the black-box bench cannot see it, so `make check-reset-transfers` probes the units' reset inputs: 60 samples and 30 events taken into logic in reset before, 0 after, and its failing case is the RTL before |
| Realignment latency of held snippets | open, listed in `signoff/pending` at both levels: the check judges every snippet and misses by up to 284 cycles (24 lags) and 364 (32 lags); no RTL change was made, since a snippet starts only when a partial bank is free |
| Interface specification gaps | closed: `smp_ready` can fall once within a snippet; the ring's response time and a write's response data; a held combine ends when its event is queued; clears during a combine (combined flag, held combine, reference of a started snippet); `ring_clk` and `pt_clk` may stop |
| Nets in pieces in the extraction | closed: the route check stage routes again the nets whose extraction leaves their pins in pieces (a spare tie net reached through an `inv_4`'s input pin in run 1), and the finish stage fails if its extraction finds one |
| Layout of the core-reset change | closed: both levels SIGNOFF PASS at `4815973`; not released (no second build, `--release` or hand-off) |
| Derivative `cid_top_l32`: levels | closed: one `LEVEL` variable, the design description's `CID_TOP_L32` define and written-out module lines; every stage, check and hand-off script takes the level's name, description and folders; `cid_top` unchanged (freeze run) |
| Derivative: function at 32 lags | closed: model and cases at 32 lags (tests/cases_l32), bench 17 of 17, coverage, mutants with release 1.4's four survivors, survivor probes, short_snippets, new lines' mutants, queue index proof at 32 lags, four-state and scan shift on its final netlist; the realignment latency misses for held snippets (above) |
| Derivative: limits only 32 lags reach | closed: bench checks of the combine time (32 cycles a segment, 315 cycles after a full snippet's last sample), back-to-back 65-sample snippets, and all 256 partial and 512 combiner words; the reference-lag select argued in the interface specification |
| Derivative: size and timing before the freeze | closed: 59,900 cells (the plan's estimate 60,500), the correlator +3,569 cells at 32 lags; first layout at global route -0.020 ns, correlator +0.067 ns; no RTL or floorplan change needed (runs/2026-12-26_derivative_l32_trials.rst) |
| Derivative: freeze and full run | closed: frozen at `823209b`, freeze run at `90b8143`, SIGNOFF FAIL on `slack` only, every own check passes |
| Derivative: setup at ss | closed: met in the core-reset layout (+0.273 ns) and the antenna layout (+0.228 ns); the freeze run's row removed from `signoff/pending` |
| Derivative: release 1.5 | open |
| Antennas in the GDS | closed at both levels: the flow reads the cell LEF without the diode's gate area and the SRAM inputs with the gate area their GDS joins; `make check-gds-antenna` passes on each level's final GDS (0 pieces; 55 on `cid_top` at detailed routing of the flow before) and fails on its drawn cases; both levels SIGNOFF PASS on this layout; not released |
| Synthesis warnings | 180 "used but has no driver" on the combiner's queue read trees, with the reason in the design plan, section "Synthesis"; `make check-fifo-index` proves the indexes stay within the queues |

Known weaknesses, all open: held snippets miss the realignment latency at both
lag counts (above; one carrier alone is held at 24 lags in chains of 65 to 70
samples and after a 449-sample and a 64-sample snippet, at 32 lags in chains
of 64 to 86 and 129 to 134 samples and after 449 and 64; many carriers back
to back are held at both, verification plan, "Realignment latency"); the
layouts of the core-reset change and of the antenna change were each built
once (the derivative's antenna layout in two runs, the second from the
mop-up stage), so they are not shown to repeat, and the derivative's detailed placement did not repeat once with
equal inputs in its trials (`optimize_mirroring` mirrored 29,817 instances
in one run and 29,815 in three; the cause was not found); `CONFIG` reads the
same layout revision 2 before and after the core-reset change, so software
cannot tell the two layouts apart; the bench still fails a run in which
`smp_ready` falls within an open snippet, which the specification now allows
after a first sample that ended the snippet before it (no run reaches that
case); the stream-port reset rule is seen only by a probe inside the design,
since the ports behave alike before and after the change; the `reset_sweep`
`CODE` sweep meets every `clk` phase only at the 12.5 ns period, and its timed
resets depend on a steady event delay; the derivative's die area window is
not in its locked limits yet; builds were compared at 7 threads only; which
container in Yosys's `splitnets` carries the changing order was not found;
SRAM figures rest on the typical-only view; the delay-mapped count moves by a
few percent with small RTL changes (the core-reset change added 537 cells to
`cid_top` and took 352 from the derivative); the mutant draw's survivor of an
SRAM port-0 gate held open is invisible to every bench run and is caught only
by the revision proof's gate part; the register gates deepen the clock tree
(in the trial, latest latency 7.40 against 5.59 ns, hold buffers 2,261
against 951), which the tree builder's gate balancing was not tuned to
reduce; the spare rounds after the first are capped at six and the rule of
half the reach was tried on a few layouts only; the route repair's
legalization can leave a resized cell against a locked tie cell's padding
(the repeater trial stopped twice on it, the release builds did not meet it,
the cause was not found); the tree stage's second setup repair makes rebuffer
chains again, which are removed without a third repair; the revision
equivalence proof needs the git history with release 1.3's commit; the
bench's `reset_sweep` `CODE` sweep and the older core-reset write race in
`ring_races` share their shape but not their checks, and were left as two
tasks; shape-only repeated code in the probes, bench, hand-off scripts and doc tools
was not examined; sign-off's `antenna` check runs `check_antennas` on the
database, with the views that the flow read, so it does not see the metal
behind an SRAM's pins (up to 106 um2 of met4 side area behind a data output),
which only the GDS antenna check sees; that check judges li1 to met5, not the
cuts, and on six nets of the core-reset layout its ratios read 0.3 to 0.7%
below another measurement of the same GDS (limits equal); the SRAM outputs carry no diffusion
area in their LEF copies, so the flow holds their nets to the ratio without
one; releases 1.1 to 1.4 and every layout before this change were built with
the kit's diode model and their GDS was not checked for antennas: they may
break the side-area ratio as the core-reset layout does.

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
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 with KLayout's
`klayout` module (the run-time SRAM views and the GDS antenna check), GNU make and the sign-off command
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
latency check and its failing case (the check fails on the project's cases by
the figure listed in `signoff/pending`, and passes `make` only then), the
reset transfer probe on the `reset_sweep` run with its failing case (the RTL
before the core-reset change), the short_snippets run and the survivor
probes on the realign_backlog and bench runs with their failing cases, the
flow through scan stitching (global placement not timing driven), the
approved-cell, floorplan and scan chain checks with their failing cases,
`signoff run --early` on the stitched database, the combiner's queue
index proof with its failing case, and the GDS antenna check on its eight
drawn cases (`make check-gds-antenna-detects`). `.ci/run` installs what is missing and
calls it. The equivalence proof reads release 1.3's commit from the git
history, so it needs a clone with that history.

`make test` also runs the derivative beside `cid_top`: its sign-off
function run (`signoff/cid_top_l32.toml`), its flow through scan stitching
with the same checks and `signoff run --early`, the latency check and its
failing case, the queue index proof at 32 lags with its failing case, the
survivor probes, the short_snippets run and the reset transfer probe with its
failing case. The checks run side by side, each before its own failing
case.

Other targets: `make cases` (regenerate tests/cases and tests/cases_l32 from
the model), each flow
stage by name (`synth`, `floorplan`, `place`, `scan_chains`, `clock_tree`,
`global_route`, `detail_route`, `route_repair`, `route_mopup`,
`route_check`, `finish`, `gds`; each writes a checkpoint under `build/cid_top/`, or `build/cid_top_l32/`
with `LEVEL=cid_top_l32`, and is redone only when the checksum of its inputs
changes), `make signoff` (for both levels side by side, 7 threads each: builds
the GDS, runs the whole sign-off and then the project's own checks on the
final database and netlist: approved cells, antennas in the GDS, floorplan,
port paths, scan chains, four-state and scan shift simulations, latency,
spare cover, SRAM clock gates; `make signoff-cid_top` or `signoff-cid_top_l32` builds one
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

The core-reset layout's first run built both levels side by side at 7
threads each, synthesis to GDS in 117 min for `cid_top` and 138 min for the
derivative, with `make test` beside it for about 30 of them; its third run (route
check to GDS again, sign-off and own checks) took 58 min. In release 1.4's
build at 7 threads, beside its second build, synthesis to GDS took 79 min, the sign-off 24 min and the own checks 8 min, 111 min in all
(the freeze build took 132 min alone). The `--release` call took 24
min and `make handoff` 12 min at 4 threads. The derivative's freeze run
built and signed off both levels side by side in 122 min. CI's `.ci/run`
passed in 22 min at 4 threads on `8292996`, in 18 min at 8 threads on
`d8c2f81` and in 17 min at 6 threads on `24d5e75`; with the derivative, in 32
min at 8 threads on `784b0ec` with the checks after the function runs, and in
14 min at 8 threads on `25981f1` with every check side by side, and in 13
min on `385d1bc`; with the reset probe and the latency check of every
snippet, in 19 min at 8 threads on `5b1498b` beside a layout run and in 21
min at 8 threads on `0a6b118` alone, and in 26 min at 8 threads on `1aa277a`
(clean clones with an empty HOME). `1aa277a` gives the spare clusters' code one
place in the flow; copied into run 3's clone it rebuilt run 3's global route
and route check databases of both levels byte for byte. With the GDS antenna
check's cases and the measured SRAM views, `.ci/run` passed in 61 min at 8
threads on `1705f4a`, niced beside both levels' layout at 7 threads each
(clean clone, empty HOME); the commits after it change the mop-up stage,
which `make test` does not run, and documents; on `9363c91` (the
derivative's antenna layout recorded) it passed in 20 min at 8 threads
alone. The antenna layout built
`cid_top` from synthesis to GDS in 112 min beside the derivative and CI; its
sign-off took 35 min and the GDS antenna check 14 min at 7 threads. The
derivative's build from the mop-up stage to GDS took 21 min, its sign-off 38
min (beside a second GDS antenna check of the same GDS) and its own checks 29
min at 7 threads.
