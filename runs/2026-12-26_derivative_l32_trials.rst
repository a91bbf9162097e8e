Derivative at 32 lags: trials before the freeze
===============================================

Four runs decided how ``cid_top_l32`` was built before its RTL and synthesis
settings were frozen at commit ``823209b``. Each ran on the working tree that
became that commit, on the same machine.

Latency across snippets
-----------------------

The plan expected the latency across snippets to grow by 16 cycles at 32
lags, because a snippet that ends with a one-sample segment writes both dump
sets, 2 x ``LAGS`` cycles, before its combine writes the peak lag that the
carrier's next snippet reads. ``checks/latency_check.py`` with the
derivative's design description (``build/checks/cid_top_l32/latency``) gave:

::

   latency: 9 snippets measured, worst 20 cycles, limit 21; 11 held by the sequencer, 3 without an update
   lengths: 11 snippets measured, worst 20 cycles, limit 21; 16 held by the sequencer, 6 without an update
   workload: 48 snippets measured, worst 20 cycles, limit 21; 0 held by the sequencer, 16 without an update
   realign: 13 snippets measured, worst 20 cycles, limit 21; 253 held by the sequencer, 12 without an update

The 64-sample snippets that follow 449-sample ones of their carrier 24 cycles
later were measured at 20 cycles on carriers 6 and 8, as at 24 lags, since
the combine writes the peak lag first. No RTL change was made, and the check
now fails unless at least one such snippet is measured.

Against 24 lags (13 measured, 7 held in the latency run), four snippets of
carrier 7's chain of short snippets (65, 80, 65, 80, 128 and 95 samples, each
24 cycles after the last) are held at 32 lags. ``analysis/probes/sequencer_holds.py``
binds ``analysis/probes/sequencer_hold_probe.sv`` into the sequencer. At 32
lags the third snippet of the chain waits 27 cycles with both partial banks
busy, and the later ones wait for their held predecessors' loop updates:

::

   HOLD cycle 14284 carrier 7 bank_free 00 pending 0
   HOLD_END cycle 14311 carrier 7 bank_free 01 pending 0
   HOLD cycle 14376 carrier 7 bank_free 00 pending 1
   HOLD_END cycle 14399 carrier 7 bank_free 10 pending 0

At 24 lags the probe shows no hold in that chain. A two-segment combine takes
about 2 x 32 + 30 cycles after 64 cycles of dumps, longer than the 89 to 104
cycles between these snippets' starts. The interface specification's latency
rule applies when the sequencer is not holding, and a held snippet starts only
after its carrier's update, so the function is kept (the latency run passes
against the model). The hold is listed as a weakness of the derivative.

Module name by define
---------------------

The first derivative named its top by a define (``module `CID_TOP``). The
bench and the flow took it, but sign-off's mutant draw caught none of its 50
mutants: it finds the top by its ``module`` line to build each mutant beside
a renamed copy, made no copy, and every mutant run compared the mutated
netlist with itself. ``rtl/cid_top.sv`` now writes out both module lines,
chosen by ``CID_TOP_L32``. The function runs then passed at both lag counts
(``build/fn_l32/function2`` and ``function_top``):

::

   PASS  mutants      2 of 2 items passed, 297 s
         note: survivor 13 (all): rtl/cid_top.sv:376: u_partial0.u_port0_gate.enable stuck at 1
         note: survivor 93 (control): rtl/cid_realign.sv:433: ... in the logic of u_realign.seg_accept
         note: survivor 94 (control): rtl/cid_correlator.sv:234: u_correlator.entering_first stuck at 1 ...
         note: survivor 110 (control): rtl/cid_realign.sv:487: ... in the logic of u_realign.end_block

These are release 1.4's survivors, at both lag counts. ``cid_top``'s
synthesis with the new lines equals release 1.4's netlist byte for byte, and
the derivative's equals the one built with the define.

``cid_top`` unchanged
---------------------

``make global_route`` of ``cid_top`` at 7 threads in a scratch folder, with
the level variable, the defines and the first module line in place, gave
release 1.4's synthesized netlist and every stage database from the
floorplan to global route byte for byte (``cmp`` against the release build).

First layout of the derivative
------------------------------

``make global_route LEVEL=cid_top_l32 THREADS=7`` (build ``build/cid_top_l32``)
sized the outline from the derivative's own synthesis: 59,907 instances with
the seven SRAMs, 497,911.2864 um2 of cells, a die of 2,798.18 x 1,748.96 um
and 46.02% starting utilization. ``make stage-report`` on it and on release
1.4's build:

==============================  ===================  ==================
Global route                    ``cid_top`` (1.4)    ``cid_top_l32``
==============================  ===================  ==================
cells without taps and spares   72,350               77,633
their area (um2)                711,527              767,116
flops                           9,806                10,750
overflow                        0                    0
wire length (um)                4,870,006            5,525,085
setup WNS / TNS, ss (ns)        -0.073 / -0.086      -0.020 / -0.020
hold WNS, ff (ns)               +0.033               +0.041
==============================  ===================  ==================

At detailed placement (ideal clocks) the derivative's worst setup slack was
-0.451 ns against the release build's -0.854 ns, both in the realignment
CORDIC. ``analysis/probes/correlator_paths.tcl`` read the correlator's paths
on the global-route database: 4,024 flops, worst slack +0.067 ns, from
``u_correlator.g_broadcast[1].copy_i[0]_reg`` (22 loads, then a ``buf_4``
with 22 more) into ``u_correlator.g_lag[13].accumulator_i[18]_reg``. The
broadcast's four copies each feed eight lags, so the fan-out per copy is that
of ``cid_top``. The level was within 5% of the period at placement and nearly
met at global route, so the RTL and floorplan were frozen as they were.

First start of the freeze run
-----------------------------

The freeze run was first started at ``823209b`` (00:15, fresh clone beside
the locked limits, ``signoff lock`` passed). Its derivative's floorplan log
read:

::

   cell area 497911.2863996043 um2 from synthesis, replaced by CELL_AREA 460078.752

``make signoff`` had set ``CELL_AREA`` for ``cid_top`` and exported it, and
the derivative's sub-make kept it, because the Makefile set it with ``?=``.
The derivative was therefore placed in ``cid_top``'s outline, at the
derivative's cell area. Its database then differed from the first layout's
from the floorplan on, while its synthesis was equal. The run was stopped at
00:45, with ``cid_top`` in detailed routing and the derivative after global
route. Commit ``90b8143`` sets ``CELL_AREA`` from the level in every make,
and ``make -n signoff`` then shows 460,078.752 for ``cid_top``'s stages and
497,911.2864 for the derivative's. The freeze run was started again at
``90b8143``.
