First full pass to GDS
======================

This pass took the frozen RTL through every stage of the flow to a routed,
filled and streamed ``cid_top``, and ran the whole sign-off on it. It ran on
8 threads from the flow of commit ``ece9015`` (4.0 ns ABC target, global
routing adjustments 0.45, 0.35, 0.2 and 0.1), except that detailed routing
was stopped after its fourth pass (``-droute_end_iter 3`` in a copy of
``flow/detail_route.tcl``) to leave time for sign-off. The layout is therefore
not clean, and the figures below show how far it is.

Stages
------

The synthesis gave 67,175 cells (525,719 um2), a starting utilization of
46.02% in the 2,815.66 x 1,759.84 um outline. Timing-driven global placement
ended at -0.09 ns, the nine chains took 163 mm of wire and 89 link buffers,
and detailed placement closed at +0.092 ns on placement parasitics.

The clock tree took 1,568 buffers. Before repair it read -0.062 ns, with
1.45 ns between the earliest and the latest ``clk`` register at the slow
corner. Setup repair with the 1.0 ns routing allowance resized 677 cells and
added 52 buffers, and hold repair at the fast corner added 795 hold buffers,
most of them on the scan links::

    clk      worst setup slack    0.756 ns     (after the tree, placement parasitics)
    clk      worst hold slack     0.037 ns
    clk      worst setup slack   -0.385 ns     (global routing, tns -4.67)
    clk      worst hold slack     0.016 ns

Global routing had no overflow. Antenna repair added 3,348 diodes.

Detailed routing
----------------

Detailed routing is where the pass stalled. The violations by pass were::

    pass 0   44,146   (22,445 met1 shorts, 8,100 met1 spacing)
    pass 1   24,323
    pass 2   22,346
    pass 3    3,588   (1,857 met1 shorts, 1,320 met1 spacing, 184 met2 shorts)

A trial on an earlier netlist showed the same stall over passes 1 and 2
(41,919, 23,372, 21,383), and its guides put 185,000 regions on met1 against
20,000 on met3. We took that for a routing-capacity problem and tried keeping
70% of met1 free instead of 45%. Global routing then needed 80 extra
iterations to clear overflow, the wire grew from 5.27 to 5.96 m, setup at
global routing fell from -0.385 to -0.721 ns, and the first detailed pass
still had 33,121 violations. Meanwhile the fourth pass above dropped to 3,588,
so the stall was the router's early passes and not the capacity. The flow is
back on the 45% setting, and the 70% run was stopped after its first pass.

Sign-off
--------

The whole sign-off ran on this layout (``signoff run`` with ``[files]``
pointing at it, 10 jobs). Extracted timing met setup and hold in both modes at
every corner; the worst ``clk`` setup path at ss_100C_1v60 has +0.065 ns, and
the flow's own slow-corner extraction read +0.065 ns setup and -0.002 ns
hold. The checks that passed outright, or failed only because their pending
rows could go, were lock, design, bench, coverage, mutants, size, structure,
equiv, crossings, placement, macros, grid, parasitics, corners and slack.

The open ones and their causes:

* gatesim, power and ir stop before they start, because the netlists have one
  port per bit (``\smp_data[0]``). Synthesis splits the ports with
  ``splitnets -ports``. Without ``-ports``, Yosys and OpenROAD both write bus
  ports (tried on this RTL), but the flow scripts find port bits by their
  escaped names, so the change waits for the next pass.
* antenna: 67 nets over the ratio after detailed routing, the worst at 1,054
  against 400 on met3. Antenna repair runs only after global routing.
* electrical: 702 slew misses at the slow corner, the worst on antenna diodes
  of long nets (3.1 ns), and 33 load misses (102 fF on a buffer output), plus
  the unused SRAM port-1 outputs' load at the typical corner.

* clocks: clock-pin slew of 423 ps at the typical corner on 1,112 of 9,816
  pins (limit 150 ps), and two port registers, the last flops of scan chains,
  0.64 ns from the mean arrival against 0.5 ns.
* routing: the router's remaining violations, 1,256 of them met1 spacing.
* lvs: 308 shorts, among them supply to signal, where the router's shorts
  stand. Opens, ports and devices pass.
* rtl: 978 of 9,706 registers' next states differ from the RTL, and 177
  final-netlist registers with synthesis names find no RTL partner. ``equiv``
  passes, and this is not analysed yet.
* drc: the kit's deck fails 10 of 13 items where the router's violations
  stand, most of them m1.2 spacing. The whole run ended SIGNOFF FAIL with
  setup_slack_ns 0.0647 and hold_slack_ns 0.0116.

The verdict lines are in ``2026-12-23_first_full_pass_signoff.txt``.

Project checks
--------------

On the final database and netlist: the approved-cell check found no banned
cell, the scan chain check passed all nine chains, the floorplan check passed
(after its layer test was rewritten to read the routed wires), the four-state
simulation passed, and the scan shift simulation passed every bit of every
chain at 0 and 1.

=================================  ===================  ====================
Figure                             Placement (2d074c0)  This pass
=================================  ===================  ====================
Cells at synthesis                 68,385               67,175
clk setup, detailed placement      -0.588 ns            +0.092 ns
clk setup, extracted, slow corner  --                   +0.065 ns
clk hold, extracted                --                   met at every corner
Detailed-routing violations        --                   3,588 after 4 passes
Antenna nets after routing         --                   67
=================================  ===================  ====================
