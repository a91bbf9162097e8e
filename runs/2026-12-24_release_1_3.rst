Release 1.3
===========

Release 1.3 of ``cid_top`` is layout revision 1 made again, as a base-layer
change of release 1.1's layout. Its function is release 1.2's: ``CONFIG``
reads 0x118 (bits 15:8 are the layout revision) and ``STATUS`` bit 2 is
event pending, as the interface specification gives them in its section
"Layout revisions". The patch, the bench and the case files are release
1.2's. RTL, constraints, flow scripts, ``design.json`` and the sign-off
configuration are release 1.1's, and ``git diff 1ba5425 -- flow constraints
rtl design.json signoff`` is empty again, since ``signoff/pending`` lost
revision 1's rows.

Revision 1 is **signed off**. The release build was one ``make signoff
THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a fresh clone at
``3abbcf7`` with an empty build folder, and it ended with both levels passing
and every own check passing on both:

::

   SIGNOFF PASS cid_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cid_top_rev1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone lay outside ``/work``, where sign-off found no locked limits to
compare its copies with, so ``lock`` was not applicable in that call. The
``--release`` runs afterwards had the locked limits within reach and compared
them:

::

   SIGNOFF PASS cid_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cid_top_rev1: 31 passed; not applicable: rebuilt, levels, faults

Both passed ``lock`` and ``record`` (18 of 18 figures within 2% of the rows
that the release call wrote to ``runs/signoff.csv``, which are committed).

The base came back byte for byte: ``make build-checksums`` gave release
1.1's final netlist, DEF and GDS and the same figures line
(``runs/2026-12-24_release_1_3_checksums.txt``).

The metal-only look
-------------------

Release 1.2's revision 1 stayed open on ``electrical`` because the two old D
nets of ``core_ack_rdata[2]_reg`` and ``[8]_reg`` had to run from base
``a21oi_1`` cells to spare cluster 21, 200 um or more away (2.10 and 1.63 ns
of slew at ss against 0.75). Before leaving metal-only, ``make
rev1-metal-only-look`` listed every cell within 80 um of the two flops that a
metal-only change could use, on the base's sign-off extraction
(``runs/2026-12-24_release_1_3_metal_only_look.txt``):

=========================  ==========  ==========  =========================================================
Kind                       Near bit 2  Near bit 8  Verdict
=========================  ==========  ==========  =========================================================
buffer or delay cell       121         133         72 and 91 could be freed, one net each
freed by the change        0           0           the change frees no cell
drive 2 or more in cone    8           6           none drives the old D term, so none can carry it
=========================  ==========  ==========  =========================================================

A buffer counts as freed if the paths through it keep 0.05 ns of setup and
hold without it and its driver's slew, estimated from Liberty's drive
resistance and the merged load, stays within 0.75 ns. The nearest are
``wire23685`` (``buf_4``, an SRAM read-data repeater 6.6 um from bit 2's
flop) and ``wire24308`` (``buf_4``, 9.3 um from bit 8's). Each could repeat one
old D net to a cluster, and no one cell could close both, so the metal-only
variant was not tried. Freeing them would merge each buffer's two nets into
one long net on its upstream driver (an estimated 0.47 and 0.42 ns of slew,
from a first-order estimate) and reroute the SRAM read path and the mask
path. Nine of the candidates are hold cells at an SRAM's data inputs, which
would keep 0.1 ns of hold there, not the flow's own 0.1 ns more. Revision 1
therefore became a base-layer change.

The change
----------

``eco/rev1/eco.tcl`` (``make rev1-eco``) reads the base's ``final.odb``, finds
every object by query and stops if one is missing. It adds each new cell into
the run of fill nearest its target that leaves a free site on both sides,
takes out only the fill under it, locks every start cell while
``detailed_placement`` runs (it moved nothing) and closes the gaps with
``filler_placement``. The changed nets are routed between ``global_route
-start_incremental`` and ``-end_incremental``, then by ``detailed_route``. A
net that breaks an antenna rule gets a diode beside each gate that
``check_antennas`` names and is routed again.

==========================  ===========  ===================================================
Cells                       Master       Beside
==========================  ===========  ===================================================
``eco_status_bit2``         ``a31o_1``   ``core_ack_rdata[2]_reg`` (1,644.50, 1,180.48)
``eco_config_bit8``         ``a21o_1``   ``core_ack_rdata[8]_reg`` (1,690.50, 1,166.88)
``eco_select_*_buffer``     ``buf_4``    ``u_registers.select_status_reg`` and ``select_config_reg``
``eco_evt_inverter_1..4``   ``inv_4``    the event branch, at each fifth of its 1 mm run
``eco_antenna_diode_1``     ``diode_2``  ``eco_status_bit2`` (1,644.96, 1,177.76)
``spare_24_*`` (14)         cluster      the read-value flops (x 1,734.66 to 1,750.76 um)
==========================  ===========  ===================================================

Places are lower-left corners in um. The design plan, section "Layout revision
1", has each cell's place, the nets and the wire. Fill: 27 fill cells of the
base came out under the new cells and 42 ``ECO_FILL_*`` cells close the
gaps. Sign-off's frozen check counts no fill cell (a probe with 23 fill cells
taken out showed ``placement`` with 0 changes and ``cells_removed`` 0), so no
exception is listed.

Masks
~~~~~

A probe of the frozen check on the final layout with every metal and via
layer listed (``--only frozen``, own output folder) found changes on li1 to
met4 and none on via4 and met5:

::

   FAIL  frozen       8 of 17 items passed, 128 s
           fail layer/li1: 19 changes: _002996_ (L1M1_PR_MR new at 1691.65 1168.41), ...
           fail layer/mcon: 19 changes
           fail layer/met1: 23 changes
           fail layer/via: 23 changes
           fail layer/met2: 23 changes
           fail layer/via2: 13 changes: eco_evt_branch_1 (M2M3_PR new at 2224.79 965.26), ...
           fail layer/met3: 14 changes: clear_mask[15] (wire new at 1704.07 1165.18), ...
           fail layer/via3: 1 changes: eco_select_status (M3M4_PR new at 1842.3 1129.82)
           fail layer/met4: 1 changes: eco_select_status (M3M4_PR new at 1842.3 1129.82)

(``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``,
``placement``, ``layer/via4`` and ``layer/met5`` passed; figures
``cells_added`` 22, ``nets_rerouted`` 23.) The probe ran on the trial ECO's
layout, the one whose checksums the release build's ECO is compared with
below. Besides the changed nets the router moved parts of
``clear_mask[15]``, a clock leaf net (``clknet_leaf_304_clk_regs``) and a few
others. The clock tree's cells, places and sinks are unchanged.

Revision 1's masks are therefore every base layer (the new cells'
diffusion, poly, contacts and wells) and, in process order, **li1, mcon,
met1, via, met2, via2, met3, via3 and met4**. The configuration keeps via4
and met5.

What was tried and failed
-------------------------

1. The first structure took the two selects straight from their registers'
   ``sdfxtp_1`` outputs to the new gates about 250 um away: 1.42 and 1.06 ns
   of slew at ss on the flow's extraction of the trial. Each select now has a
   ``buf_4`` beside its register (0.35 and 0.27 ns).
2. The first trial named the event branch's inverters like their output
   nets, and reading the SPEF then mistook net nodes for instance pins
   (STA-1652 on every node of those nets). The inverters are now
   ``eco_evt_inverter_N``.
3. With the select buffers, the route left one antenna violation: the 370 um
   of ``eco_select_status`` into the ``a31o_1``'s A2 broke the met3 side-area
   rule (1,316 against 400). The ECO now adds a diode beside each named gate
   and routes again, which cleared it in one round.
4. The metal-only variant with freed buffers (above) was not tried.

What was run
------------

1. Trial, in the working checkout with the base's build folder from release
   1.2's build (whose checksums equal release 1.1's): the ECO at 7 threads
   with the scripts of ``3abbcf7`` (21:52 to 22:07), then ``make
   signoff-rev1-run THREADS=7 SIGNOFF_JOBS=6``: **SIGNOFF PASS cid_top_rev1:
   31 passed** (lock passed there) and every own check passed. ``make
   rev1-report`` and the probe of the frozen layers ran on it too.
2. The release call (``3abbcf7``, fresh clone, empty build folder), 22:09 to
   00:47. Synthesis of the base and of the patched copy side by side (22:11),
   detailed routing 23:26, GDS 23:49. The base's sign-off 23:49 to 00:19 and
   its own checks to 00:27, beside revision 1's ECO (23:49 to 00:01, one
   antenna diode in its second round), GDS, sign-off (00:02 to 00:34) and own
   checks (to 00:43), then ``make rev1-report`` (00:46). Make exited 0.
3. ``make build-checksums`` for both levels: the base equals release 1.1, and
   revision 1 equals the trial's ECO (``949ea321…`` final.v, ``6466feb9…``
   final.def, ``e753c12e…`` final.gds). The ECO stage, run twice from the
   same base database at 7 threads, gave the same files.
4. ``signoff run signoff/cid_top.toml --release -j 5 --out
   build/signoff_release_base`` and ``signoff run eco/rev1/cid_top_rev1.toml
   --release -j 5 --out build/signoff_release_rev1``, side by side from 00:48,
   with a link beside the clone that makes the lock reachable.
5. ``make handoff THREADS=2`` and ``make handoff-rev0 THREADS=2`` beside
   them: revision 1's package from its passing run (manifest ``sign-off
   SIGNOFF PASS cid_top_rev1: 29 passed``), 57 checksummed files, all verify,
   views check PASS and its four damage cases rejected; revision 0's, 57
   files, all verify. Both manifests note ``runs/signoff.csv`` as changed,
   which ``--record`` wrote.
6. ``eco/rev1/changed_net_slew.tcl`` (``800fec4``) on the release build's
   files at ss: worst 0.461 ns in revision 1 and 0.401 ns in the base, both on
   ``u_registers.select_status``, equal to the trial's.
7. CI's ``.ci/run`` on ``3abbcf7``: passed in 22 min at 8 threads, clean
   clone, empty HOME, and on ``e231e66`` (this record) in 19 min.

The excerpts are in ``runs/2026-12-24_release_1_3_signoff.txt``.

Before and after
----------------

Sign-off's figures (extracted, every corner), ``make rev1-report``'s slack of
the touched paths and ``make rev1-net-slew``'s worst slew of the nets routed
again, both on sign-off's own parasitics, one corner a session. Revision 0 and
release 1.2's revision 1 are from release 1.2's record, release 1.3's from
release 1.3's build (``make rev1-report`` in the release call, and ``make rev1-net-slew``'s script at ``800fec4`` on that build's files afterwards).

=============================================  ==========  ===============  ===============
Figure                                         Revision 0  Rev. 1, 1.2      Rev. 1, 1.3
=============================================  ==========  ===============  ===============
setup, worst (ns)                              +0.301      +0.301           +0.301
hold, worst (ns)                               +0.036      +0.036           +0.036
``evt_valid`` output slack, ss (ns)            6.006       5.850            5.765
``evt_valid`` output slack, ff (ns)            6.743       6.694            6.670
``evt_valid`` hold at the port, ff (ns)        0.293       0.325            0.338
new branch hold, ff / tt / ss (ns)             --          0.611 / 1.031 /  0.542 / 0.906 /
                                                           2.112            1.863
``core_ack_rdata[2]`` setup, ss (ns)           3.843       1.988            3.454
``core_ack_rdata[8]`` setup, ss (ns)           4.218       1.860            3.911
``core_ack_rdata[2]`` hold, ff (ns)            0.204       0.587            0.269
``core_ack_rdata[8]`` hold, ff (ns)            0.379       0.697            0.441
worst slew on the nets routed again, ss (ns)   0.401       2.103            0.461
power (mW)                                     118.98      118.98           118.98
wire length (um)                               3,859,246   3,861,985        3,861,316
cells added (``cells_added``)                  --          0 (0)            23 (22)
nets routed again (``nets_rerouted``)          --          18 (18)          15 (23)
=============================================  ==========  ===============  ===============

Revision 0's worst slew is over the nets of that list that it has
(``u_registers.select_status``). Release 1.2's figure is its old D net of bit
2 (``spare_21_6/B1``), release 1.3's is ``u_registers.select_status`` again,
now also driving the new select buffer. The frozen check counts neither fill
nor the diode among the cells added, and counts the neighbours that the
router moved among the nets rerouted. The port's output budget is 5.0 ns, so
``evt_valid`` keeps 5.77 ns at ss with the first inverter on its register's
output net.

Spare reach
-----------

``make rev1-reach`` on revision 1's final database: for each unit, the largest
distance from a register's D driver to the nearest cluster centre, beside the
reach of the base's commonest drive-1 gates at ss (0.75 ns, 0.2 ns in, 2 fF
and 0.163 fF/um of wire). The design plan, section "Spare reach", has the
table and what a later base revision would do.

::

   database build/rev1/cid_top/final.odb: 25 spare clusters, 9806 registers
   unit               registers skipped measured   median  largest  cluster   driver master                 register
   cid_top                 3100       0     3100    112.7    740.0  spare_20  sky130_fd_sc_hd__dfxtp_1      ring_reset_n_reg
   u_combiner               637       0      637     78.0    214.4  spare_22  sky130_fd_sc_hd__nor2b_1      u_combiner.clear_hold\[12\]_reg
   u_correlator            3080       0     3080    166.7    362.3  spare_16  sky130_fd_sc_hd__xnor2_1      u_correlator.g_lag\[12\].accumulator_q\[18\]_reg
   u_derotator              231       0      231    180.3    536.3  spare_16  sky130_fd_sc_hd__buf_6        u_derotator.capture1\[0\]_reg
   u_detector               270       0      270     68.6    171.0  spare_22  sky130_fd_sc_hd__xnor2_1      u_detector.count_copy\[7\]_reg
   u_ingress                 37       0       37    492.6    549.2  spare_16  sky130_fd_sc_hd__nand2_1      u_ingress.header_stash\[1\]_reg
   u_partial0                 1       0        1    155.7    155.7  spare_18  sky130_fd_sc_hd__buf_1        u_partial0.write_reg
   u_partial1                 1       0        1    144.1    144.1  spare_18  sky130_fd_sc_hd__and3_1       u_partial1.write_reg
   u_passthrough            144       0      144    921.1   1033.2  spare_16  sky130_fd_sc_hd__buf_4        u_passthrough.stage1\[1\]_reg
   u_realign               1718       1     1717     90.2    497.2  spare_08  sky130_fd_sc_hd__buf_4        u_realign.cordic_y\[51\]_reg
   u_registers              149       0      149    124.1    207.4  spare_21  sky130_fd_sc_hd__buf_1        u_registers.select_peak_reg
   u_ring_node               30       0       30    215.5    727.6  spare_20  sky130_fd_sc_hd__buf_4        u_ring_node.byte_data\[0\]_reg
   u_rotator                371       0      371    206.7    419.0  spare_18  sky130_fd_sc_hd__buf_4        u_rotator.capture1\[0\]_reg
   u_sample0                  2       0        2    266.2    393.5  spare_16  sky130_fd_sc_hd__a31oi_1      u_sample0.enable0_reg
   u_sequencer               33       0       33    313.2    350.7  spare_17  sky130_fd_sc_hd__nor2_1       u_sequencer.released\[1\]_reg
   u_sync_core_reset          1       0        1    741.8    741.8  spare_20  sky130_fd_sc_hd__buf_4        u_sync_core_reset.sync_stage1_reg
   u_sync_ring_reset          1       0        1    723.6    723.6  spare_20  sky130_fd_sc_hd__buf_4        u_sync_ring_reset.sync_stage1_reg
   skipped: u_realign.cordic_x[0][20]_reg (a tie cell drives D)

::

   liberty sky130_fd_sc_hd__ss_100C_1v60.lib
   slew limit 0.750 ns at input transition 0.200 ns
   wire 0.1630 fF/um (mean of met2 and met3 from rules.openrcx.sky130A.max.calibre, as set_wire_estimates), receiver 2.00 fF
   cell                         pin   load (fF) reach (um)
   sky130_fd_sc_hd__nand2_1     Y         46.75        275
   sky130_fd_sc_hd__a21oi_1     Y         21.35        119
   sky130_fd_sc_hd__nor2_1      Y         25.06        141
   sky130_fd_sc_hd__o21ai_1     Y         22.59        126
   sky130_fd_sc_hd__a22oi_1     Y         19.38        107

Not checked
-----------

- The metal-only variant with two freed buffers was not tried (see "The
  metal-only look"). Its verdicts rest on a first-order estimate of the
  upstream slew (Liberty drive resistance times the merged load).
- The held-wire route (``make rev1-held-route``) was run once on this
  change's edited database, at 2 threads. It routed the 15 nets but stayed at
  15 to 17 DRC violations from the 7th to the 28th of its 64 iterations and
  was stopped there. Unlike the incremental route it cannot move
  neighbouring wires, which the new cells' pins needed (the incremental
  route moved parts of eight nets). It is kept for a later change whose
  masks must stop at met3, and it does not serve this one.
- The spare reach leaves out the driver's other loads and the wire's
  resistance. Release 1.2's measured old D nets show it is optimistic by
  about a fifth.
- ``eco/rev1/eco.tcl`` still reads the slow Liberty, because
  ``apply_stage_rules``, which loads the approved list that new cells are
  checked against, sets dont_use on Liberty cells. The unused constraints and
  ``dbu`` are gone.
- The mutant script stops at the first failing run of each mutant, and the
  bench cannot see the exact cycle at which ``STATUS`` bit 2 follows
  ``evt_valid``.
- Builds were compared at 7 threads only.
- The ECO's antenna loop checks the result of its first two diode rounds
  only. After a third round it routes but does not check again, so a change
  that needs three rounds stops the stage even if the third cleared it.
  Revision 1 needed one.
- ``legalise_new_cells`` in ``eco/common.tcl`` repeats the lock, legalise and
  unlock steps of ``legalise_changed`` in ``flow/route_edit.tcl``. Calling that
  one needs a layout snapshot, which also gathers every pin's net, and would
  change the ECO stage's inputs after the release, so it was left for the next
  change of the ECO.
