Release 1.4 trials
==================

Revision 2's freeze run (commit ``f86142a``) ended SIGNOFF PASS with two of
the project's own checks failing: an SRAM clock gate 0.20 um inside a keep-out
channel, and the sample input group at 0.721 ns against the port check's 1.0
ns at detailed placement. This record gives what the freeze database showed
about both, the trials that carried the fixes to global route, the repeater
trial on the pass-through bus, and three flow faults that the trials found on
the way. The release build itself has its own record ("Release 1.4").

Every trial was a fresh clone of ``main`` with the change applied, built
from an empty folder with ``make`` to the stage named. The thread count did
not change the placement in these runs: T1 at 4 threads and T3 at 3 gave the
same port path figures for the groups that T3's moves did not touch, and T3
and the release build at 7 threads gave the same capture moves, the same port
path figures and the same global route slack.

=====  ===============================  =======  ======================================
Trial  Change against ``b4c3c8c``       Threads  Built to
=====  ===============================  =======  ======================================
T1     gates FIRM, shortened budgets    4        global route
T2     T1 and ``PT_REPEATERS=1``        8        route repair, which stopped twice (below)
T3     T1, capture moves, chains out    3        global route
=====  ===============================  =======  ======================================

SRAM clock gate in the channel
------------------------------

The freeze database has each of the 14 gates and its ``clkbuf_8`` saved after
every stage from the clock tree on. The tree stage left all 28 cells
``PLACED``. Five gates moved at the global route stage, which legalizes twice
and saves once, and none later:

=====================================  ====================  ====================
Gate                                   Tree stage (um)       Global route (um)
=====================================  ====================  ====================
``u_combiner_q.u_port1_gate.u_gate``   2,748.04, 24.48       2,746.20, 24.48
``u_partial0.u_port0_gate.u_gate``     897.00, 1,297.44      897.00, 1,294.72
``u_partial1.u_port0_gate.u_gate``     897.00, 435.20        897.00, 437.92
``u_sample0.u_port1_gate.u_gate``      719.44, 1,259.36      719.44, 1,256.64
``u_sample1.u_port1_gate.u_gate``      719.44, 473.28        719.44, 476.00
=====================================  ====================  ====================

The first one's origin then lay 0.20 um west of the east edge of the channel
below ``u_combiner_q`` (2,746.40 um). The tree stage had placed it 5.2 um
further east at 2,751.40 um, and its own legalization had already moved it to
2,748.04 um. The channels carry soft blockages only, since they must still
take the write pin buffers, repair buffers, ties and diodes.

The fix places each gate at global placement on legal sites beside its pin
with its whole box outside the channels, leaves the sites east of it free,
and holds it ``FIRM``. The tree stage puts the gate's ``clkbuf_8`` on those
sites, ``FIRM`` and dont_touch. The floorplan check now judges a cell's whole
box. Its new failing case ``gate_box`` moves a gate so that its origin lies
west of the channel below ``u_combiner_q``, in the open area, and its box
reaches half its width into the channel. On a copy of the freeze database the
check as it was passed that gate and failed only on the freeze's own miss,
and the new check failed on both:

::

   FAIL 2 logic cells in the macro channels u_code.u_port0_gate.u_gate u_combiner_q.u_port1_gate.u_gate

In T3 the 28 cells had the same places at the clock tree stage and at global
route, and no cell of the floorplan check's kind overlapped a channel except
one delay cell (below). Antenna repair left 9 of the 28 cells and 14 write pin
buffers ``PLACED`` at global route, without moving them.

Sample input path
-----------------

On the freeze's detailed placement (``8_detail_place.odb``) the worst path of
the group runs from ``smp_valid`` through its port buffer, ten cells of the
sequencer and two repair buffers to ``count_short_reg``:

::

   input21825/X    buf_4      x =   10 um   fanout 3, 0.079 pF   6.047 ns
   _45555_/X       and2_4     x =  267 um   fanout 5              6.633 ns
   _45562_/Y       nand2_2    x =  266 um   fanout 8              7.010 ns
   _45681_/X       and2_2     x =  577 um   fanout 7              8.125 ns
   _90140_/Y       nor4b_4    x =  728 um                        10.160 ns
   place14375/X    buf_4      x =  736 um                        10.521 ns
   place14374/X    buf_6      x =  820 um   0.147 pF             11.028 ns
   count_short_reg/D          x = 1,619 um                       11.037 ns, slack 0.721 ns

``smp_valid`` drives only its port buffer, which carries 256 um of wire to
the first gate. The sequencer's logic lies between x = 266 and 737 um, and its
``released`` and ``ended`` registers beside it at 1.07 to 1.14 ns.
``count_short_reg`` is the sequencer's registered short-snippet pulse, which
feeds the register block's counters, and the placer put it beside them, 800 um
east of its logic: the last two buffers take 0.87 ns to drive that wire. The
cells' own delay makes up the rest, on weak gates with fanouts of 5 to 8.

The same path read 1.080 ns on revision 2's reference layout (rebuild at
``717809b``), where ``count_short_reg`` also stood far from its logic behind
a ``buf_12`` driving 0.187 pF. On release 1.3's revision 0 layout the group's
worst was 1.457 ns to ``start_valid_reg``, with ``count_short_reg`` not among
the 20 worst paths (all at 1.82 ns or less). Release 1.0's closure layout gave
1.782 ns. Between the reference and the freeze the path's first five cells
take 2.50 ns against 2.06 ns for the reference's first five: the freeze's
mapping without ABC's buffering and sizing leaves ``and2_4``, ``nand2_2`` and
``and2_2`` driving fanouts of 5 to 8, where the reference had a ``buf_2``
ahead of a fanout of 11. That is read from the two paths. No trial isolated
the mapping from the register clock gates, the adders or the smaller die,
since the recovery trials' databases were no longer kept.

The fix works at placement. Timing-driven placement weights the worst paths
only, and the internal paths read -1.22 ns on the freeze's detailed placement,
so global placement now reads the SDC with the sample, event and ring budgets
shortened by the port check's 1.0 ns margin. Afterwards each register that
captures a judged input path within 1.0 ns of that margin and stands more
than 50 um from its D driver moves onto the driver. In T3 those were
``count_short_reg`` (836 um, +0.549 ns against the margin at global
placement) and ``read_first_reg`` (122 um, +0.832 ns). The port check at
detailed placement:

=========  ========  =======  =======
Group      Freeze    T1       T3
=========  ========  =======  =======
smp_in     0.721     1.346    1.603
smp_out    --        4.830    4.830
evt_in     --        3.279    3.279
evt_out    --        5.489    5.489
ring_in    --        17.714   17.714
ring_out   --        16.351   16.351
=========  ========  =======  =======

The freeze run's log has only the failing group's line. In T3 the worst
``smp_in`` path still ends at ``count_short_reg``, now beside its driver.

Rebuffer chains
---------------

T1's clock tree stage ended at -0.125 ns on one path
(``u_realign.multiplier_a2[5]_reg`` to ``product_second[10]_reg``), against
+0.267 ns in the freeze, and read -0.502 ns at global route (TNS -1.95 ns).
The path carried four ``buf_6`` and eleven ``buf_1`` ``rebuffer`` cells in
series. The tree stage's setup repair had left five such chains, 48 cells,
the longest 25; the freeze's tree stage had none. Removing them on T1's tree
database with ``remove_buffers`` took the worst path from -0.13 ns to +0.44
ns before any further repair. The flow now removes chains of three or more
``rebuffer`` cells after the setup repair and repairs again. In T3 the first
removal took 48 cells, the second repair made 41 more, and those were
removed too. T3's tree stage ended at +0.597 ns and its global route at:

=============================  ============  ========  ========
At global route                Freeze        T1        T3
=============================  ============  ========  ========
setup WNS, ss (ns)             -0.081        -0.502    -0.073
setup TNS, ss (ns)             -0.237        -1.952    -0.086
hold WNS, ff (ns)              -0.002        +0.012    +0.033
overflow                       0             0         0
cell area without rows (um2)   710,687       --        711,528
=============================  ============  ========  ========

Delay cells at the write pins
-----------------------------

All three trials failed the floorplan check at global route on one
``dlygate4sd3_1`` in ``u_sample1``'s edge channel, which the tree stage's
hold repair had put between the ``addr0[0]`` write pin buffer and its pin
(``hold24800``, ``hold24517`` and ``hold25053``). The repairs release the
write pin buffers, so the net from a buffer to its pin was open to the hold
repair. On T3's tree database the cell was removed, those nets held and the
hold repair run again: it put its delay right after
``sample_write_address[0]_reg`` in the band, and the pin's hold slack at ff
was +0.37 ns. The flow now holds the nets whenever the buffers are released.

Padding at the antenna diodes
-----------------------------

T2's route repair stopped in ``check_placement`` on a padding fault at
``spare_187_tie`` (DPL-0011) after its first antenna round had put four
diodes. The flow's antenna repairs now legalize the new diodes with every
other cell locked and the tie cells' padding set. On T3's global route
database a ``diode_2`` placed against a spare tie cell failed the placement
check and passed it after that legalization, one row away. T2's route repair,
run again with that change, stopped on the same tie cell, so the diodes were
not the cause there. The release builds did not meet the fault, and its cause
in the route repair's legalization was not found.

Pass-through repeaters
----------------------

Detailed placement in T2 put three ``buf_12`` on each bus bit, the first 120
um from the stage 1 flop and the others evenly spaced to the stage 2 flop
(about 850 um apart), in place of the repair's five ``buf_8`` about 500 um
apart. No repair added a cell to the bus. At global route, on the same
placement as T1 apart from the bus:

=====================================  ================  ================
At global route                        T1 (repair)       T2 (repeaters)
=====================================  ================  ================
bus repeaters                          720 ``buf_8``     432 ``buf_12``
their area (um2)                       10,807            8,649
buffers in the design                  16,731            16,439
stage 1 flops                          ``sdfxtp_4``      ``sdfxtp_2``
middle segment setup, ss (ns)          6.138             6.719
hold at stage 2, ff (ns)               0.845             0.637
slew at stage 2 D, ss (ns)             0.342             0.370
worst repeater input slew, ss (ns)     --                0.337
``pt_clk`` setup / hold (ns)           3.400 / 0.223     3.394 / 0.222
=====================================  ================  ================

The budgets hold with room, but the repeaters cost slew (0.370 against 0.342
ns) and 0.21 ns of hold margin at the stage 2 flops. The tt Liberty shows why
little power is to be had. Its ``rise_power`` tables at 0.2 ns input slew,
interpolated, give 0.34 for a ``buf_12`` at about 0.17 pF and 0.20 for a
``buf_8`` at 0.1 pF, so three of the first and five of the second come out
even (1.02 and 1.01 a transition).

T2's route repair stopped twice on a padding fault (below and in "What was
not done"), so the trial has no final database. Its detailed-route database
was copied to ``final.odb`` in the trial's own build folder and read by
sign-off's power check there (``signoff run signoff/cid_top.toml --only
power,clocks -j 4 --out build/signoff/repeaters_pc``): 85.379 mW in all. ``make
power-breakdown`` needs the clock period among the run's figures, which a
partial run does not write, so a copy of that folder got ``period_clk_ns`` =
12.5 (the SDC's period) added by hand. By unit, against the release build's
final database:

==========================  =================  ===============
Pass-through, mW            T2, detail route   Release 1.4
==========================  =================  ===============
total                       10.315             10.604
bus and port buffers        8.274              8.505
sequential                  2.041              2.099
==========================  =================  ===============

The repeaters save 0.29 mW, less than the 1 to 2 mW estimated, and the two
databases differ by the route repair stage as well.

The rule was to keep them only if power fell with no timing, slew or hold
cost. Power fell by 0.29 mW, but slew and hold margin were lost, so the
repeaters were not kept: the release builds without them
(``PT_REPEATERS`` stays empty). Operand isolation was not tried. The freeze's
breakdown by unit gives the combinational power that it could act on: 3.50 mW
in the correlator, 1.96 mW in the derotator, 1.12 mW in the rotator and under
0.6 mW in each other unit, and 8.54 mW of the pass-through's, which is all bus
buffers with nothing to isolate. Isolation would save only the part of those
that toggles while a unit's result is unused, which the breakdown does not
show, and would add gates on the correlator's and rotator's timed paths.
