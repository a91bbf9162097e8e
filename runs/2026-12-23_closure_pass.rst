Closure pass: each open class fixed at its cause, two rebuilds from synthesis
=============================================================================

What was run
------------

Both builds started from a fresh clone of ``main`` in an empty build folder,
at 12 threads, on the committed flow. The RTL is that of commit ``6873d09``
(port-path decisions) with the register clean-up of the ``rtl`` class below.

1. First closure build, commit ``fb96a66``: ``make gds THREADS=12`` (17:40 to
   18:56), then ``signoff run signoff/cid_top.toml --only
   rtl,electrical,slack,clocks -j 12`` in a folder of its own (18:57 to
   19:01), and the whole ``signoff run signoff/cid_top.toml -j 3`` beside
   the second build (19:10 to 19:53). Two classes were still open (below),
   and their causes went into commit ``1400173``.
2. Second closure build, commit ``1400173``, in a new clone: ``make gds
   THREADS=12`` (19:10 to 20:23), then ``signoff run --only
   electrical,slack,clocks -j 12`` in a folder of its own (20:28 to 20:32).
   Five slew misses remained, on the feeds of write pin buffers. Their fix
   (commit ``4975787``) changes only the repair after routing, so with the
   clone moved forward to that commit ``make gds THREADS=12`` redid the
   repair, finish and streaming (20:35 to 20:43). Then ``make signoff
   THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on that layout
   (20:45 to 21:26).

Causes and fixes
----------------

**RTL against netlist.** Synthesis merged registers that always equal
another register or a constant: copies and constant bits in the CORDIC
stages, bits 1:0 of the derotator's sum words (the carry never reaches
them), ``norm_value`` bit 0 (equal to the magnitude's), ``count_comb``
(equal to ``combine_done``) and the rotator's ``read_bank`` (equal to
``bank``). They are gone from the RTL, with the arithmetic bit-exact against
the model and the bench passing. The 21 netlist registers without an RTL
partner came from Yosys folding registers into the read ports of small
arrays; ``memory -nordff`` in synthesis stops that. ``rtl`` passed on both
builds with nothing under ``[[retimed]]``; 55 of its 30,046 compare points
rest on random cycles, not a proof (Booth multiplier outputs in
``u_realign``).

**Sample-stream port paths.** ``smp_valid`` and the snippet's first flag
drove wide decisions in the ingress and the sequencer. Both units now
compute each decision for either value of the port ahead of time and let
the port only select (kept by ``(* keep *)``), and the detector does the
same for ``evt_ready``. A registered skid stage was tried first and dropped:
it moves the start of a snippet a cycle later, which the latency check's
two-cycle start and the bench's ``smp_ready`` rule both reject. The new
``check-port-paths`` reads the placed database with ideal clocks:
``smp_in`` +1.782 ns, ``evt_in`` +2.967 ns, ``ring_in`` +17.816 ns. The
port-capture moves are out of the repair stage. Its move for failing paths
still moves capture registers of internal paths: in the first build
``evt_data[0]_reg``, in the second ten ``evt_data`` registers (bits 10, 17,
24, 41, 42, 43, 45, 46, 48 and 63), each failing by up to 0.044 ns on the
path from the detector's ``integ`` registers before the repair. They are the
event port's output registers, so the moves also count against the port
skew, which sign-off holds (below). No ``smp_`` capture moved.

**Slew.** Each group had its own cause:

- Sample-memory write pins: a ``buf_4`` now sits beside each logic-driven
  ``din0`` and ``addr0`` pin in the macro's edge channel (52 buffers, all
  within 8.22 um of their pins), and the floorplan check holds them there.
  The repairs may size them but not remove them; in a trial the global-route
  repair stopped on them while they were dont_touch (RSZ-3006), so they are
  released for the repair and held again after it.
- Pass-through clock: a trunk from the north pin with matched arms to the
  two register columns (11 buffers, 2 repeaters an arm), in place of the tree
  builder's two 1,200 um nets.
- ``scan_en`` and long logic nets: repaired on global-route parasitics with
  the enable free, so that the detailed router routes the new buffers (the
  global route's own repair found 22 slew violations).
- The repair after routing read ``smp_valid`` 0.11 ns slower than sign-off
  because the SDC picked its port reference register before the SPEF was
  read. It is now read again after the SPEF.
- First build: all 23 slew misses at ss sat on one scan enable net. The
  repair after routing, with a 10% margin, had buffered a legal net
  (``load_slew25391``, a ``buf_8`` at the driver) and could not see the new
  net's 780 um of wire, which then read 0.937 ns at ``wire23660/A``. The
  repair after routing now works without margin.
- Second build: five feeds of the top sample memory's write pin buffers ran
  about 630 um, single-load, from ``buf_6`` drivers in the logic band, and
  read up to 0.809 ns (``write_pin_buffer_u_sample0_din0_20/A``).
  repair_design found them and left them. The repair stage now puts a
  ``buf_6`` halfway along each net whose loads over the limit lie 200 um or
  more from the driver, from the extracted wires, before repair_design
  (five repeaters; repair_design then found one violation left).

**Synchronizers.** The two stages of each of the five synchronizers stand
side by side in one row (gap 0), the second moved to the first's clock
leaf, and the net between them is dont_touch, so no hold buffer lands there.
The floorplan check fails on any cell between two stages again, and
``check-floorplan-detects`` shows it on a copy with a buffer inserted.

**Port skew (first build).** The three core chains' ends that the
scan stitcher had put on the register file's ``thresh`` flops were clocked
behind its clock gates: ``thresh[421]_reg`` at 5.387 ns against a mean of
4.682 ns at ss (limit 0.5). They were the only gated registers among the
239 port registers of ``clk``. Scan chains now end on ungated flops.

**Surviving mutants.** Two directed bench runs, written from the
specification, joined the bench list. short_snippets offers one-sample
snippets back to back and catches the sequencer's ``start_base`` mutant (the
third snippet taken 5 edges after the first one's last sample, limit 4).
realign_backlog sweeps a clear across the realignment's reference wait, the
state in which the remaining survivors (``seg_accept`` and ``end_block`` in
``cid_realign``, ``entering_first`` in ``cid_correlator``) could act. No
input tells them apart, and the verification plan (section "Surviving
mutants") argues each equivalent. ``make check-survivors`` runs probes that
model each mutant beside the design in every bench run and fail at the first
cycle in which it would act differently, and none does. Sign-off's draw now
catches 30 of 30 mutants over all modules and 17 of 20 in control logic
(16 before), coverage 98.6% of lines and 97.2% of branches.

**Spare cells.** 336 cells in 24 clusters (1,921.8 um2), placed after global
placement, inputs tied, dont_touch.

**Size.** 65,212 cells and 517,873 um2 at 24 lags, against the
requirements' estimate of about 36,000; the plan's size section gives the
breakdown by unit. The ``lock_cells`` row is gone: the locked value is the
size check's ceiling, which the design meets.

Figures by stage
----------------

Slack at ss from each stage's own report.

=================  ============  ==========  =========  =============================================
Stage              WNS clk (ns)  TNS (ns)    Hold (ns)  Notes
=================  ============  ==========  =========  =============================================
first build
synthesis          --            --          --         65,212 cells, 517,873 um2
global place       -0.858        -4.71       --         spares: 336 in 24 clusters
detailed place     -0.007        -0.01       --         50% utilization; 52 write pin buffers
clock tree         +0.399        0           +0.042     931 hold buffers; pt trunk 11 buffers
global route       +0.030        0           +0.036     0 overflow; repair: 22 slew violations, 22 hold buffers
detailed route     -0.129        -0.49       -0.079     16 passes to 0 violations; antenna rounds 55, 2, 1 nets
route repair       +0.256        0           +0.050     6 failing paths, 1 capture moved; 60 hold buffers; 173 nets routed again
second build
global place       -0.468        -1.21       --         same inputs as the first build (see below)
detailed place     -0.128        -0.32       --         50% utilization; 52 write pin buffers
clock tree         +0.784        0           +0.038     1,356 hold buffers; port registers: 2 moved, none left outside 0.3 ns
global route       +0.012        0           +0.037     0 overflow; repair: 26 slew violations, 12 hold buffers
detailed route     -0.044        -0.25       -0.050     13 passes to 0 violations; antenna rounds 54, 2, 0 nets
route repair       +0.259        0           +0.050     10 captures moved; 5 repeaters; 278 hold buffers; 657 nets routed again
=================  ============  ==========  =========  =============================================

Before and after
----------------

"Before" is the third full pass; "after" is the second closure build's
sign-off.

==================================  =====================================  ===========================
Figure                              Third full pass                        Closure pass
==================================  =====================================  ===========================
Slew misses at ss (write pins)      35                                     0
Slew misses at ss (``pt_clk``)      26                                     0
Slew misses at ss (``scan_en``)     24                                     0
Slew misses at ss (logic)           15                                     0
Slew misses at tt                   1                                      0 (none at ff either)
Unequal registers (``rtl``)         403 of 9,847                           0 (9,750 of 9,808 proved)
Setup WNS / TNS, func, ss           +0.099 ns / 0, with 22 port moves      +0.226 ns / 0, no port moves
Hold, worst corner                  +0.022 ns (ff)                         +0.042 ns (ff)
Clock-pin slew at tt                144.5 ps                               113.3 ps
Port skew, clk at ss                0.416 ns                               0.411 ns
Utilization after placement         50%                                    50%
Spare cells                         none                                   336 (1,921.8 um2)
==================================  =====================================  ===========================

Sign-off
--------

``make signoff`` on the second build's layout ended **SIGNOFF PASS**, with
29 checks passing and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable (the run recorded ``runs/signoff.csv``). The
project's own checks after it passed: approved cells on the final database
and netlist (347,304 instances), the floorplan check, the port path check
(``smp_in`` +1.684 ns), the scan chain check, the four-state and scan shift
simulations and the latency check (worst 20 cycles, limit 21), and each
``-detects`` target saw its faulty copies fail. The lines as printed are in
``runs/2026-12-23_closure_pass_signoff.txt``. Figures:

- ``slack``: setup +0.226 ns in func at ss (``u_realign.norm_abs_q[0]_reg``
  to ``u_realign.context_index[68]_reg``), +3.626 ns at tt and +4.718 ns at
  ff (both ``smp_valid`` to ``count_short_reg``), +6.951 ns in shift; hold
  +0.042 ns at ff (``combine_done_reg`` to ``peak_lag[1]_reg/SCD``).
- ``electrical``: no slew, capacitance or fanout miss at any corner in
  either mode; worst slew 0.545 ns at ss (``u_combiner_q.u_sram/addr0[2]``).
- ``clocks``: clock-pin slew at tt 113.3 ps (``evt_data[24]_reg``), port
  registers of ``clk`` within 0.411 ns of their mean at ss.
- ``rtl``: every output, clock, reset and macro input proved equal, 9,750 of
  9,808 registers' next states proved and no difference in 64 random runs of
  20,000 cycles.
- ``ir``: 0.407% (``vccd1``) and 0.366% (``vssd1``); ``power`` 119.7 mW on
  the workload; ``drc`` (1,935 s, SRAMs as black boxes, density not
  checked), ``lvs``, ``routing`` and ``antenna`` pass.

The first build's whole run (``signoff run -j 3``, not through make) ended
SIGNOFF FAIL on ``clocks`` (port skew 0.705 ns), on the stale ``rtl`` row and
on ``record``, with ``electrical`` open under its old row (23 misses); the
other 26 checks, DRC and LVS among them, passed.

What failed or went unchecked
-----------------------------

- The registered skid stage on the sample stream (above).
- The global-route repair stopped with GRT-0183 on a clock net until the
  tree's non-default rules were removed, and with RSZ-3006 on the dont_touch
  write pin buffers until they were released for it.
- The repair after routing still times the nets it makes without wires
  (EST-0027); it now acts only on real misses, so nothing near the limit is
  rebuilt blind, but a miss that it repairs is judged on the next sign-off
  only.
- The port-path figures are at placement with ideal clocks; sign-off's
  ``slack`` judges the built tree.
- Global placement did not repeat: with the same inputs and 12 threads it
  gave -0.858 ns in the first build and -0.468 ns in the second (the
  machine was also running other jobs during the second).
- The repair after routing moved ten event output registers to later clock
  leaves for internal paths, and added 278 hold buffers where the first
  build needed 60. The cause of the larger hold repair was not analysed.
