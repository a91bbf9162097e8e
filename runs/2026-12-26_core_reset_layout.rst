Core-reset change: layout of both levels
========================================

The core-reset change (commit ``7f9212b``) mends two faults at a core reset.
The code memory is not enabled while the core is in reset, so a ring ``CODE``
write whose memory strobes were registered at the edge at which the internal
reset rises is not performed and is answered with status 1. Before, the macro
wrote the word and the reset cleared the acknowledge, so the write was
answered "not done". The ingress and the event queue take the core's reset
one cycle later, while ``smp_ready`` and ``evt_valid`` still fall at the
third ``clk`` edge after ``rst_n`` falls, so no stream transfer is taken at an
edge where the logic behind its port is in reset. The RTL is shared, so both
levels were laid out again, once, from an empty build folder. The
realignment latency is not met by an RTL change (record of the latency check
below), so nothing else went into this layout.

The runs
--------

All runs are ``make signoff`` in one fresh clone beside the locked limits
(``/work/lay``, build folder ``/var/cache/cid/lay_build``), both levels side by
side at 7 threads each, after ``signoff lock`` had passed there. Later runs
pulled main into the clone and reused every stage whose inputs' checksums
were unchanged.

=====  ========  ============  ==================================================================
Run    Commit    Time          Outcome
=====  ========  ============  ==================================================================
1      7f9212b   12:18-14:46   synthesis to GDS for both levels (``cid_top`` GDS at 14:15, the
                               derivative at 14:36); sign-off stopped before ``drc`` and the own
                               checks, on two findings below
2      f1155d7   14:47-15:45   the route check stage, finish and GDS again; SIGNOFF PASS at both
                               levels (29 passed); own checks miss the spare cover at both levels
3      4815973   15:47-16:45   the route check stage with the spare top-up, finish and GDS again;
                               SIGNOFF PASS at both levels (29 passed), every own check passes
                               but the listed realignment latency
=====  ========  ============  ==================================================================

``make test`` ran beside run 1, and CI's ``.ci/run`` beside run 3.

Run 1: a tie net in two pieces, and the derivative's setup met
---------------------------------------------------------------

::

   FAIL  parasitics   0 of 3 items passed, 268 s
         fail ss_100C_1v60: 1 of 73499 loaded nets have no or partial parasitics (unrouted or open?): spare_166_low

``spare_166_low`` is the tie-low net of spare cluster 166 in ``cid_top``. The
net is routed and LVS-clean, but the detailed router reached two parts of it
through one pin's own shape: both ``L1M1_PR_MR`` vias at (1917.51, 392.87)
and (1918.89, 392.87) land on the 1.63 um li1 input pin ``A`` of the
``inv_4`` ``spare_166_9``, and no metal joins them. The extraction takes the
pin as a node of one piece only, so 7 of the net's 25 pins (on
``spare_166_4``, ``5``, ``8`` and ``9``) were left without a resistor path to
the tie. Routing the net again from fresh guides on the mop-up database
(``/var/cache/cid/jointest``) gave one piece. The flow now has a stage
``14_route_check`` after the mop-up. It extracts the last routed database,
lists the nets whose resistor network leaves their pins in more than one
piece (``flow/split_nets.py``; it lists ``spare_166_low`` from run 1's
sign-off SPEF and nothing from the trial's), and routes those nets again. The
finish stage's own extraction must then list none, or the stage fails.

In the same run the derivative met setup at ss, so the freeze run's pending
row failed as "nothing fails under the pending row" and was removed:

::

   FAIL  slack        36 of 37 items passed, 261 s
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row cid_top_l32:slack:setup/func/ss_100C_1v60: remove the row

Run 2: spare cover after the repairs
------------------------------------

Both levels ended SIGNOFF PASS, 29 passed, and every own check passed but
the spare cover and the realignment latency (a listed miss, below):

::

   FAIL spare cover: 1 registers have their D driver beyond 70.0 um of every cluster, worst ref_data_i\[12\]_reg at 71.1 um
   FAIL spare cover: 2 registers have their D driver beyond 70.0 um of every cluster, worst u_realign.context_carrier\[7\]_reg at 72.7 um

The clusters are placed at global route so that every register's D driver is
within the 70 um reach. The repairs after routing then add and move drivers:
``wire21696`` (driving ``ref_data_i[12]_reg`` in ``cid_top``) and
``place22324`` (driving ``u_realign.context_carrier[3]`` and ``[7]`` in the
derivative) ended 1.1 and 2.7 um beyond the reach. The route check stage now
also plans clusters for the registers left beyond the reach, as the later
rounds at global route do (``eco/spare_plan.py --keep-present`` at half the
reach), places them with every other cell held, and routes their tie nets
with the nets found in pieces. In run 3 it added one cluster of 14 cells at
each level, and the finish stage's extraction found no net in pieces at
either level.

The realignment latency check
-----------------------------

The latency check now gives every snippet a figure, held or not, and judges
it against the 21 cycles. On the project's cases it fails at both levels
(``make test`` on ``2f68da3``, and again in every run above):

::

   cid_top:     FAIL over 21 cycles: 274 snippets; worst 284 cycles in the latency run (carrier 7, snippet 22 of the run, 512 samples, held 264 cycles by the sequencer)
   cid_top_l32: FAIL over 21 cycles: 278 snippets; worst 364 cycles in the latency run (carrier 7, snippet 22 of the run, 512 samples, held 344 cycles by the sequencer)

Every snippet over the limit is one that the sequencer held for a partial
bank, most of them with many carriers' snippets back to back (the realign run
alone has 253). A snippet starts only when one of the two partial banks is
free, and no RTL change was made for it in this layout, so the misses stand
in ``signoff/pending`` (``test_latency_cid_top``, ``test_latency_cid_top_l32``)
and the check passes ``make`` only as that listed miss. The verification
plan, section "Realignment latency", gives one carrier's held traffic at each
lag count.

Run 3: figures
--------------

::

   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cid_top_l32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  =====================  =====================
Figure                                     ``cid_top``            ``cid_top_l32``
=========================================  =====================  =====================
synthesized cells                          56,089                 59,548
die (um), frozen                           2,776.56 x 1,735.36    2,798.18 x 1,748.96
cell area at sign-off (um2)                746,137                805,804
wire length (um)                           3,765,582              4,154,867
workload power (mW)                        86.11                  92.04
setup, func, ss (ns)                       +0.163                 +0.273
hold, ff (ns)                              +0.041                 +0.041
setup, shift, ss (ns)                      +6.29                  +6.04
clock-pin slew at tt (ps)                  100.95                 105.11
``clk`` port register skew, ss (ns)        0.405                  0.422
worst slew, ss (ns)                        0.557                  0.652
IR drop vccd1 / vssd1                      0.272% / 0.277%        0.293% / 0.293%
sample inputs at placement (ns)            1.976 ns                1.249 ns
spare cover                                9,805 registers, 265   10,749 registers, 280
mutants, all / control                     29 of 30 / 17 of 20    30 of 30 / 17 of 20
coverage, lines / branches                 98.57% / 97.19%        98.57% / 97.19%
=========================================  =====================  =====================

Both levels' ``goals`` pass (9 of 9 and 6 of 6), and the four mutant
survivors are release 1.4's (13, 93, 94 and 110). The bench has twelve runs
with ``reset_sweep``, and ``gatesim`` passed all of them on the synthesized
and final netlists from four starts. Against release 1.4, ``cid_top`` has 537
more synthesized cells for the same RTL function outside the reset logic
(the delay mapping moves by a few percent with small changes), and setup at
ss is +0.163 ns against +0.384 ns, on ``integ[43]_reg`` to
``evt_data[15]_reg`` in the detector. The derivative's setup, missed by
0.046 ns in its freeze run, is met.

Own checks (``make signoff``'s second half, on each level's final database and
netlist): every one passed at both levels with its failing
cases (status 0 for each): approved cells (synthesized netlist, detailed
placement, final database and netlist), floorplan and its five failing
cases, port paths (``smp_`` inputs 1.976 and 1.249 ns against the 1.0 ns
margin), SRAM clock gates, spare cover, nine scan chains, four-state, scan
shift (9 of 9 chains), and the realignment latency, which misses by the
figures listed in ``signoff/pending`` (worst 284 and 364 cycles) and so
passes ``make`` as a listed miss. ``make signoff`` exited 0.

Not run: a second build of ``4815973`` to show that the layout repeats,
``signoff run --release`` and ``make handoff``, so this layout is not a
release. The layout pictures ``runs/layout.png`` and
``runs/layout_cid_top_l32.png`` were drawn by ``make picture`` and ``make
picture LEVEL=cid_top_l32`` in the clone after run 3's GDS.
