Antennas in the GDS: layout of both levels
==========================================

The core-reset layout (commit ``0d359f5``, record "Core-reset change: layout
of both levels") breaks the technology LEF's side-area ratio in its GDS,
measured with the cells' and SRAMs' own layout (a fault list of that GDS): 13
nets of ``cid_top`` and 17 of ``cid_top_l32``, worst 8,071 against 5,582 on met3 (``count_short_reg/D``)
and 6,004 against 3,308 (``start_freq[0]_reg/D``). Sign-off's ``antenna``
check, which runs ``check_antennas`` on the routed database, passed both.

The cause
---------

The flow was rebuilt at ``0d359f5`` to detailed routing (``cid_top``,
``11_detail_route.odb``), its DEF streamed to GDS with ``flow/stream_gds.py``,
and the new check ``checks/gds_antenna.py`` run on it: 55 pieces over the
limit (53 on met3, 2 on met4). For the six nets of the fault list that stand
in that database under the same names, its limits equal the list's and its
ratios are 0.3 to 0.7% lower (for example ``net22180``, ``pt_out[39]_reg/D``:
5,448 against 3,487, listed 5,473 against 3,487; ``net20453``,
``write_pin_buffer_u_sample0_addr0_0/A``: 5,633 against 4,178 on met4, listed
5,649).

``check_antennas -net net22050 -verbose`` on the same database
(``pt_out[62]_reg/D``, a 525 um met3 wire from a ``buf_8`` with eleven diodes
beside the register) gave a met3 side-area ratio of 170.34 against 5,225.48;
the GDS check gave 5,300 against 5,225, with the same diffusion (6.56 um2).
The checker's limit was right and its ratio 31 times too small: 170.34 x
(0.159 + 11 x 0.4347) is the wire's side area, 842 um2. The kit's cell LEF
gives ``sky130_fd_sc_hd__diode_2``'s pin ``ANTENNAGATEAREA 0.4347`` as well as
``ANTENNADIFFAREA 0.4347``, so ``check_antennas`` and ``repair_antennas``
counted every diode as gate area. A diode in the GDS has no gate, so it only
raises the limit, by about 174 each. The nets that the repair had given the
most diodes were the ones it judged safest.

A second model in the flow was wrong the other way: the SRAM LEF copies gave
each input 0.06 um2 of gate area. Netted through the pin's layer and below in
the macros' own GDS, each data, address, mask and select pin joins 0.6 um2 of
gate and each clock 0.222 um2 (``flow/macro_views.py`` measures them at
every build). With the diode's gate area gone but 0.06 left, the first global
route (commit ``a4bb5be``) left 24 nets over the ratio after five rounds and
6,832 diodes, among them SRAM data inputs at 15,769 against 12,698 on met4,
judged with 0.06 um2 of gate. That run was stopped at detailed routing.

The changes
-----------

* ``a4bb5be``: every stage reads a run-time copy of the cell LEF whose
  antenna cells' pins have no gate area; ``checks/gds_antenna.py`` and its
  eight drawn cases (``checks/antenna_cases.py``, in ``make test``).
* ``ec9d69a``: the SRAM inputs' measured gate areas in their LEF copies;
  three jumper-only rounds before the diode rounds at global route (the
  repair gives no jumper to a net that already has a diode).
* ``613cb85``: the stages follow a manifest of every run-time view's
  checksum, not the SRAM slew list alone, so a changed LEF copy redoes them.

At global route the jumper-only rounds added 303 jumpers in the first round,
1 in the second and none in the third (``cid_top``); the diode rounds then
added 3,499 diodes (3,566 in the ``0d359f5`` rebuild) and left 3 nets over
the ratio with its 30% margin. Setup at global route was -0.084 ns for
``cid_top`` (-0.122 ns in the ``0d359f5`` rebuild) and -0.075 ns for
``cid_top_l32``.

The run
-------

``make gds`` for both levels side by side at 7 threads in a fresh clone at
``613cb85`` beside the locked limits (``/work/lay2``, build folder
``/var/cache/cid/lay2_build``), from an empty build folder, from 10:44; CI's
``.ci/run`` ran beside it (passed, 61 min with the layout's 14 threads).

``cid_top`` reached its GDS at 12:36. ``check_antennas`` after detailed
routing found 34 nets in the first round and none after the second; the
route repair's rounds 3 and then none; the mop-up none. The final database
has 3,702 diodes. Its DEF streamed at ``11_detail_route`` gave the GDS check
0 pieces over the limit (in the ``0d359f5`` rebuild: 55). ``make
signoff-base`` (7 jobs, ``--record``) then ended::

   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.188 ns at ss (``integ[43]_reg`` to ``evt_data[15]_reg``),
hold +0.041 ns at ff, shift +6.29 ns, clock pin slew 103.2 ps at tt, ``clk``
port skew 0.406 ns at ss, worst slew 0.534 ns, IR drop 0.272% and 0.278%,
86.21 mW, cell area 745,792 um2, 3,767,400 um of wire, ``antenna``: 0 nets
break an antenna rule, ``goals`` 9 of 9.

The own checks that followed (status 0) passed: approved cells (331,136
instances, 0 outside the list), the GDS antenna check (0 pieces on li1 to
met5, 864 s at 7 threads) with its eight drawn cases, floorplan, port paths
(``smp_`` inputs 1.976 ns), scan chains, four-state, scan shift, spare cover
(9,805 registers, 265 clusters), SRAM clock gates, each with its failing
cases; the realignment latency missed as listed (worst 284 cycles).

``cid_top_l32`` passed detailed routing (``check_antennas``: 94, 7, then 0
nets over three rounds) and the route repair (2, then 0), and stopped in the
route mop-up stage: its script could not find the instance of a slew miss
(``u_realign.held_data[16]_reg/D``, 0.752 ns against 0.750) that the report
named without the database's bracket escapes. Commit ``dfaf9d7`` mends the
lookup (it changes only ``flow/route_mopup.tcl``), and ``make gds
LEVEL=cid_top_l32`` was started again in the same clone at 13:12: make redid
the mop-up stage and those after it (mop-up to GDS in 21 min), since every
earlier stage's inputs were unchanged. At global route the jumper-only
rounds added 287, 1, 0 and 0 jumpers and the diode rounds 3,044, 1,318, 440,
105 and 21 diodes; the final database has 5,232 diodes.

Sign-off ran in a fresh clone of ``fa43c87`` over the same build folder
(the commits after ``dfaf9d7`` change the own checks' pending-row reading,
``signoff/pending`` and documents; ``make gds`` there redid only the run-time
views, whose checksums were unchanged, and kept every stage); the own checks
after it ran at ``f74caef``, which removes the derivative's GDS antenna row
from ``signoff/pending``. ``make
signoff-level LEVEL=cid_top_l32 THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` ended::

   SIGNOFF PASS cid_top_l32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.228 ns at ss (``sum_q[4]_reg`` to ``combiner_wdata_q[26]_reg``),
hold +0.022 ns at ff (``u_correlator.start_delay_carrier[12]_reg`` to
``u_correlator.active_carrier[0]_reg``), shift +5.99 ns, clock pin slew
105.15 ps at tt, ``clk`` port skew 0.405 ns at ss, worst slew 0.556 ns
(``u_code`` ``addr0[5]``), IR drop 0.293% and 0.294%, 92.21 mW (clock 16.97,
sequential 17.20, combinational 19.43, macros 38.62), cell area 807,204 um2,
4,162,120 um of wire, ``antenna``: 0 nets break an antenna rule, ``goals`` 6
of 6. Sign-off took 38 min.

The own checks that followed (status 0, 29 min) passed: approved cells
(342,689 instances, 0 outside the list), the GDS antenna check (0 pieces on
li1 to met5, 912 s at 7 threads) with its eight drawn cases, floorplan, port
paths (``smp_`` inputs 1.249 ns), scan chains, four-state, scan shift, spare
cover (10,749 registers, 280 clusters), SRAM clock gates, each with its
failing cases; the realignment latency missed as listed (worst 364 cycles).
The same GDS antenna check, run on the same GDS beside sign-off, gave the
same result (932 s).

``runs/signoff.csv`` holds the ``--record`` figures of both levels from this
layout, and ``runs/2026-12-27_antenna_layout_signoff.txt`` excerpts of both
levels' sign-off and own-check logs. The layout of either level was built once; neither is released.
