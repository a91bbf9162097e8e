Revision 2 freeze
=================

Revision 2 recovers power and area against its reference layout (record of
revision 2's reference run) with SRAM clocks gated by port select, clock gates
for the enable flops, ABC's delay mapping without its buffering and sizing,
Brent-Kung adders outside the realignment, rotator and combiner, and spare
cells by distance. The design plan's section "Recovery of revision 2" has the
trials behind each choice. Its RTL and synthesis settings were frozen at
commit ``f86142a``, whose synthesis (55,552 cells and 460,079 um2 without the
SRAMs) sizes the outline at 46% and 1.6:1: a die of 2,776.56 x 1,735.36 um.
The IR feed points were taken again from that die's grid.

The run was one ``make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` in a fresh clone at ``f86142a`` beside the locked
limits, with an empty build folder, from 11:23 to 13:35 (132 min: synthesis
to GDS 94 min, sign-off 30 min, own checks 8 min). CI's ``.ci/run`` ran on the
same machine at the same time for its first 25 minutes. The command ended:

::

   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed, and ``goals`` passed 8 of 8 with the recovery's two goals:
workload power 85.57 mW against at most 100.0, and 55,552 synthesized cells
against at most 62,000. Its ``cid_top`` rows replace the reference's in
``runs/signoff.csv``. The check lines are in
``runs/2026-12-25_revision_2_freeze_signoff.txt`` and the breakdowns in
``runs/2026-12-25_revision_2_freeze_breakdown.txt``.

Two of the project's own checks failed, so ``make signoff`` ended with an
error and the run is not a release:

::

   FAIL 1 logic cells in the macro channels u_combiner_q.u_port1_gate.u_gate
   FAIL smp_in      0.721 ns  smp_valid -> count_short_reg/D (margin 1.0 ns)

The first is the clock gate of ``u_combiner_q``'s port 1. The clock tree stage
put it beside the macro's east corner, outside the channel below the macro,
but the legalization after it moved the gate 5.2 um west, and its corner now
lies 0.20 um inside that channel (x = 2,746.20 um against the channel's edge
at 2,746.40 um). The second is the floorplan-stage port check at detailed
placement: the sample stream's worst input path has 0.721 ns against the
project's 1.0 ns margin. Sign-off's ``constrained``, ``sdc`` and ``slack`` pass
on the routed layout, so the port budget is met there. Both stand in
``signoff/pending`` as the project's own rows and are the next work. The other
own checks passed: approved cells on every database and the final netlist,
the floorplan check's failing cases, the port check's failing case, the scan
chain check (nine chains), four-state, scan shift (0 mismatches), latency (20
cycles against 21) and the spare cover (9,805 registers within 70 um of one of
266 clusters) with its failing cases.

Before and after
----------------

====================================  ======================  ======================  =======
Figure                                Reference (fa167fc)     Freeze (f86142a)        Change
====================================  ======================  ======================  =======
synthesized cells                     68,321                  55,552                  -18.7%
synthesized area                      529,340 um2             460,079 um2             -13.1%
placed cells                          84,794                  80,456                  -5.1%
cell area (sign-off)                  767,421 um2             744,250 um2             -3.0%
logic and clock tree, final           754,098 um2             712,262 um2             -5.5%
workload power                        119.40 mW               85.57 mW                -28.3%
clock group                           17.40 mW                14.97 mW
sequential group                      20.99 mW                15.57 mW
combinational group                   19.01 mW                16.69 mW
macro group                           61.99 mW                38.34 mW
of which SRAM clock pins              26.88 mW                3.23 mW
of which fixed (5 mW an SRAM)         35.00 mW                35.00 mW
clock tree (buffers and inverters)    17.18 mW                14.57 mW
setup slack, ss                       +0.317 ns               +0.184 ns
hold slack, ff                        +0.030 ns               +0.037 ns
wire length                           4,017,110 um            3,657,266 um            -9.0%
static IR drop, vccd1 / vssd1         0.407% / 0.366%         0.267% / 0.276%
die                                   2,815.66 x 1,759.84 um  2,776.56 x 1,735.36 um  -2.8%
====================================  ======================  ======================  =======

The layout's area by step (um2, each step's added cells and resizing):

=====================  ==========  ==========
Step                   Reference   Freeze
=====================  ==========  ==========
synthesis              529,340     460,079
scan                   62,440      62,537
placement              82,738      96,090
clock tree             39,129      44,414
hold repair            10,518      17,222
repair before routing  29,855      31,817
repair after routing   79          104
antenna diodes         11,401      10,688
spare cells            1,922       21,300
=====================  ==========  ==========

The unsized mapping leaves the sizing to placement, which adds 13,352 um2
more than in the reference, and the deeper clock tree behind the new gates
costs 5,285 um2 of clock buffers and 672 more hold buffers (1,724 against
1,052). The spares by distance (266 clusters, 3,724 cells) cost 19,378 um2
more than the 24 clusters by count. Their inputs are tied, and sign-off's
power gives them 0.000 mW.

The SRAM clock pins fell from 26.88 to 3.23 mW: the five ports that are never
selected draw nothing, and each used port's pin draws its select share of
what it drew before (26.65% for the sample memories, 19.99% for the partial
memories, 5.11% for the combiner memories, 2.29% for the code memory).
``make gating-share`` now counts 6,070 registers behind a clock gate (0.95
mW) and 3,736 free-running (14.62 mW), against 4,048 (0.15 mW) and 5,758
(20.84 mW). The pass-through unit still draws 10.63 mW, 8.54 mW of it in its
bus buffers, since its repeaters were not changed.

At global route the stage report read -0.081 ns of setup (TNS -0.237 ns,
72,306 cells and 710,687 um2 of logic and clock tree) and -0.002 ns of
hold at the fast corner, after the spares went in behind the hold repair; the
repair after routing added 147 hold buffers on the extracted wires and left
+0.25 ns and +0.05 ns. Setup at sign-off is the realignment's, as before, with
0.133 ns less slack. Hold at ff
is 7 ps better. The function groups (bench 16 of 16, coverage, mutants with
29 of 30 caught over all modules and 17 of 20 in control logic), ``equiv``,
``rtl`` and the gate-level bench pass on the gated netlist.

What was not run
----------------

The layout was not rebuilt a second time, so its repeatability at this
commit was not checked. ``make handoff`` was not run on this build, since
the run is not a release.
