Second full pass: bus ports, clock-pin slew, port-register skew, repair after routing
=====================================================================================

What was run
------------

A rebuild of ``cid_top`` from synthesis in ``build/cid_top`` (emptied first),
8 threads to detailed placement, 8 for the clock tree and global routing, 12
from detailed routing on, in make invocations: ``make detail_place``, ``make global_route``,
``make route_repair``, ``make signoff`` (stopped after the repair stage's
result read worse), then ``make signoff`` again on the detailed routing's
database. The flow
is that of commit ``9afd191`` up to detailed routing (the stage checksums'
script inputs equal that commit's files). The repair stage ran from commit
``a62f3b3``; its result was finished, streamed and signed off once and then
set aside (below), and the layout signed off is the detailed routing's,
finished by commit ``717cf35``.
The RTL is unchanged since ``2c5288c``.

Changes since the first full pass
---------------------------------

- Synthesis keeps the RTL's bus ports (``splitnets`` without ``-ports``),
  maps arrays a word at a time and keeps state machines' encoding, so that
  registers keep their RTL names.
- The floorplan is sized from the freeze's cell area (``CELL_AREA`` in the
  Makefile), so the die stays at the frozen outline.
- Clock tree: SRAM clock relays, wide leaf nets split among copies of their
  driver, port-path registers moved to a leaf near the mean arrival,
  ``repair_design`` after the tree (``doc/plan.rst``, Clock trees).
- Antenna repair on the routed wires; a repair stage after detailed routing
  on extracted parasitics (``flow/route_repair.tcl``).

Trials that decided the clock tree changes
------------------------------------------

Each ran the clock-tree stage script on the first full pass's detailed
placement (``build/cid_top_first``), with placement parasitics at the slow
corner. "Port registers" are the 466 registers of ``clk`` on port paths,
found as the sign-off's ``clocks`` check counts them.

=========================================  =========================  ===============================
Variant                                    Clock pins over 0.24 ns    Port registers: worst offset
                                           at ss (of 9,930), worst    from their mean, over 0.5 ns
=========================================  =========================  ===============================
first full pass (SRAMs on nearest leaf)    920, 0.92 ns               +0.50 ns, 0
tree builder with sink clusters 10 / 40    894                        not measured
tree builder with sink clusters 8 / 30     916, 0.80 ns               not measured
SRAM buffers fed from the leaf's parent    837, 0.71 ns               +0.65 ns, 44
 + leaves split behind new buffers         5, 0.71 ns                 not measured
 + leaves split among driver copies        0, 0.13 ns                 +0.65 ns, 45
SRAM relay + driver copies                 0, 0.13 ns                 +0.50 ns, 1
 + port-register moves, whole stage        0, 0.15 ns                 +0.19 ns, 0
=========================================  =========================  ===============================

The whole stage on that placement ended at setup +0.789 ns and hold +0.022
ns after repair (first full pass: +0.756 and +0.037).

Figures by stage
----------------

=================  ============  ==========  =========  =============================================
Stage              WNS clk (ns)  TNS (ns)    Hold (ns)  Notes
=================  ============  ==========  =========  =============================================
synthesis          --            --          --         67,403 cells, 523,159 um2 (freeze: 67,175, 525,719)
global place       -1.084        -23.90      --         first full pass -0.09
detailed place     -0.869        -24.16      --         first full pass +0.092
clock tree         +0.159        0           +0.025     691 hold buffers; 1,539 tree buffers, 1,150 driver copies on 271 split nets, 21 SRAM clock buffers; 29 port registers moved
global route       -0.971        -37.26      +0.019     0 overflow (after the router dropped the non-default rule on 4 gated clock roots); about 3,930 diodes
=================  ============  ==========  =========  =============================================

The placement is about 0.9 ns worse than the first full pass's at global and
detailed placement, on paths from the CORDIC stages into the multiplier
operands and in the sequencer. The synthesized netlist is not the cause by
itself: timed without wires, it reads +2.11 ns worst (first full pass
+1.60 ns). Whether the bus ports, the changed netlist or the placer's
sensitivity moved the placement was not analysed.

Detailed routing
----------------

``flow/detail_route.tcl`` at 12 threads, 1 h 42 min in all (04:35 to 06:17):

========================  =============================================
Pass                      Router violations
========================  =============================================
0, 1, 2, 3                44,856; 25,290; 23,403; 3,674
then to pass 16           13, 10, 3 ... 0
antenna round 1           55 nets over the ratio; 168 diodes; routed again to 0
antenna round 2           3 nets; 15 diodes; routed again to 0
antenna round 3           0 nets
========================  =============================================

Parasitics extracted from this database (maximum rules, for both corners in
the repair stage's session) read setup -0.299 ns, worst at
``u_realign.multiplier_a1[13]_reg`` (from the CORDIC stage 3 direction bit),
and hold -0.033 ns with the maximum rules at the fast corner.

The repair stage, set aside
---------------------------

``make route_repair`` (commit ``a62f3b3``): 40 failing paths; 7 capture and 2
launch registers moved to another leaf; 70 slew and 46 setup endpoints, 53
hold endpoints (48 hold buffers); 95 new, resized or moved cells and 247 nets
routed again (to 0 router violations; 3 antenna nets left, since the stage
ran no antenna round). Its own estimate after the repair read setup -0.077 ns
and hold +0.051 ns, but the finish stage's extraction of the result read
setup -0.784 ns, worst from ``smp_valid`` to ``count_short_reg`` (-0.16 ns
before the repair, -0.05 ns in the repair's estimate): an ``and3_4`` on that
path drove 0.147 pF with 0.69 ns of slew once routed. The cause (the
resizer's placement estimate on the nets it changed, or the routes that the
router gave them) was not analysed. The Makefile now finishes from the
detailed routing's database unless ``ROUTE_REPAIR=1``.

The finish stage on the detailed routing's database (scratch run in
``build/route_norepair``, then the same in ``make signoff``) reads setup
-0.299 ns and hold -0.033 ns (the fast corner timed with the maximum rules' parasitics).

Sign-off
--------

``make signoff`` (``signoff run signoff/cid_top.toml -j 12 --record``) on the
detailed routing's database, finished and streamed by commit ``717cf35``.
The verdict lines, as printed, are in
``runs/2026-12-23_second_full_pass_signoff.txt``. What failed:

- ``slack``: setup -0.299 ns in func at ss, 23 of 20,005 endpoints, 1.584 ns
  in all; hold and shift meet at every corner.
- ``equiv``: ``thresh[252]_reg``'s next state differs from the synthesized
  netlist, and ``gatesim`` fails on the final netlist (latency, ring_reset
  and registers, from every start: THRESH[7] bit 28 reads 0). The
  clock-tree stage's port-register balancing had moved the register onto a
  leaf below another carrier's clock gate. Commit ``f447a12`` limits the
  moves to leaves of the register's own clock root; the stage rerun with it
  on this run's detailed placement passes ``equiv`` (``signoff run --only
  equiv`` on that clock-tree database: 6 of 6 items). The layout was not
  rebuilt with it.
- ``rtl``: 404 of 9,847 registers unequal (first full pass: 978), through
  56 RTL and 21 netlist registers without a partner.
- ``electrical``: 572 slew misses at ss, worst on SRAM inputs (1.257 ns at
  ``u_combiner_i.u_sram/addr0[1]`` against the SDC's 0.75 ns); no load miss.
- ``clocks``: 27 of 9,808 clock pins over 150 ps at tt (worst 189.65 ps);
  port registers within their limit.

``drc``, ``lvs``, ``routing`` and ``antenna`` pass (the first pass's pending rows
for them now fail as stale, as do those of ``power``, ``ir`` and ``record``,
which pass too): the kit's DRC deck finds nothing (3,642 s; SRAMs as black
boxes, density not checked), and every pin and port of the extracted GDS is on
its database net. ``--record`` wrote ``runs/signoff.csv``. The whole run ended
SIGNOFF FAIL with setup -0.299 ns and hold +0.0005 ns.

What passed: lock, design, size, bench, structure, coverage, crossings,
grid, macros, parasitics, mutants, placement, corners, exceptions,
constrained, sdc, and, with their first-pass pending rows now stale, antenna,
routing, power, ir and lvs. Power 0.119 W on the workload; static drop
0.41% on vccd1 and 0.37% on vssd1.

The project's own checks on the final database and netlist were run by
hand while sign-off ran (``make signoff`` would have run them after it, but
was stopped there, since make would first have rebuilt the layout for the
clock-tree change of commit ``f447a12``): approved cells (0 of 349,402
instances outside the list, database and netlist), floorplan check and scan
chain check (69 PASS lines, no FAIL; 9 chains of 1,346 or 1,347, 85 and 288
flops), four-state simulation (PASS) and scan shift simulation (PASS, every
bit of every chain). The latency check runs in CI on the RTL.
