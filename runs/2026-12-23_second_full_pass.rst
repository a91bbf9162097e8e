Second full pass: bus ports, clock-pin slew, port-register skew, repair after routing
=====================================================================================

What was run
------------

A rebuild of ``cid_top`` from synthesis in ``build/cid_top`` (emptied first),
8 threads to detailed placement, 8 for the clock tree and global routing, 12
from detailed routing on, in four make invocations: ``make detail_place``,
``make global_route``, ``make route_repair``, then ``make signoff``. The flow
is that of commit ``9afd191`` up to detailed routing (the stage checksums'
script inputs equal that commit's files); the repair stage and everything
after it ran from commit ``890c46d``, which changes only
``flow/route_repair.tcl`` and ``doc/plan.rst``.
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
