Integration notes
=================

``cid_top`` is a flat hard block with seven SRAM macros inside. The chip top
connects its ports as the interface specification gives them and powers it
through the ``vccd1`` and ``vssd1`` straps on met5. Signals inside the block
use met1 to met4 only, but the abstract obstructs met5 as well (see below), so
the chip top routes to the block's edges and not over it.

Hand-off package
----------------

The chip team receives the block as one folder, ``build/handoff``, made by
``make handoff`` from the signed-off database and the reports of the whole
sign-off run (``make signoff``). It is never committed. Paths below are
relative to that folder.

=================================================  ========================================================
File                                               Contents
=================================================  ========================================================
``cid_top.gds``                                    layout, the flow's ``final.gds``
``cid_top.lef``                                    abstract
``cid_top_<corner>.lib``                           timing models at slow, typical and fast, functional mode
``cid_top_<corner>.spef``                          parasitics at the three corners
``cid_top.v``                                      final netlist with the scan chains, without supply pins
``cid_top.pg.v``                                   the same netlist with ``vccd1`` and ``vssd1``
``scan_chains.txt``                                the chains' flops in shift order
``cid_top.func.sdc``, ``cid_top.shift.sdc``        constraints of each mode as plain commands
``cid_top.odb``                                    routed OpenROAD database, the flow's ``final.odb``
``reports/timing/<mode>/<corner>/``                setup and hold paths of each clock and each port group
``reports/timing/summary.txt``                     worst slack of each mode, corner and check
``reports/sdc_<mode>.txt``                         worst slack with the package's SDC on its netlist
``reports/signoff/timing/``                        the sign-off run's own path reports
``reports/ir_drop.txt``, ``reports/signoff/ir/``   static IR drop of each rail
``reports/power.txt``                              power and the workload it was measured on
``reports/approved_cells.txt``                     approved-list check of the netlist and database
``reports/views_check.txt``                        views check and its damage cases, on the package
``manifest.txt``                                   checksums, commit and sign-off run
=================================================  ========================================================

The port groups are the ports named ``smp_``, ``evt_``, ``ring_``, ``pt_``
and ``scan_``, without the clock ports. Each timing report comes from an
OpenROAD session with one corner loaded, the committed SDC and the package's
SPEF, as sign-off times the block.

The committed SDC gives each port delay against a register near the mean
clock arrival, picked from the timing of the built tree. The package's SDC
names those registers as pins, so it reads without the sign-off's
procedures. It is written with all three corners loaded, which picks the
register nearest the mean at every corner, whereas sign-off picks one at each
corner on its own. The slack with the package's SDC can therefore differ
slightly from sign-off's figure, and ``reports/timing/summary.txt`` shows
both. ``make handoff`` fails unless each written SDC, read in a fresh session
on ``cid_top.v`` with the three corners, gives the same worst slack of each
clock at every corner as the committed SDC read the same way.

``manifest.txt`` gives the commit of the working tree that made the package
and whether the tree was clean, the sign-off run's verdict line and the time
its ``report.json`` was written, and the SHA-256 checksum of every other
file. The checksums can be verified in the package folder with
``grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c``.

To rebuild the package, run ``make signoff`` and then ``make handoff``. The
target copies ``final.odb``, ``final.gds`` and ``scan_chains.txt`` from the
build folder and never rebuilds a flow stage. It fails on any missing
database, view or report, when the run was partial or ended neither PASS nor
OPEN, when the database, GDS or constraints differ from the files that the run
judged, and when the netlists written from the package's database differ from
the finish stage's ``final.v`` and ``final_power.v``. A trial package of a run
that failed is made with ``HANDOFF_VERDICTS="PASS OPEN FAIL"``, and its
manifest gives the verdict. ``make views`` writes
the abstract, the models and the SPEF from the package's database, and the
views check and its damage cases then run on the package's copies (``make
check-views views-detects VIEWS=build/handoff
VIEWS_DB=build/handoff/cid_top.odb``). ``HANDOFF``, ``BUILD`` and
``SIGNOFF_RUN`` name other folders.

Hand-off views
--------------

Every view is made from the final stage's database by make. Paths are
relative to the build folder (``build/cid_top`` by default), and the
constraints are in the repository.

==================================  ===========  ==============================================
File                                Make target  Use
==================================  ===========  ==============================================
``final.gds``                       ``gds``      layout, merged into the chip GDS
``views/cid_top.lef``               ``views``    abstract for the chip floorplan and routing
``views/cid_top_<corner>.lib``      ``views``    timing model of the block for chip-level STA
``final.v``                         ``finish``   scan netlist, for chip-level simulation, LVS
                                                 and flat STA
``views/cid_top_<corner>.spef``     ``views``    parasitics of the block for flat STA with
                                                 ``final.v``
``final.spef``                      ``finish``   slow-corner parasitics, the same extraction
                                                 rules as ``views/cid_top_slow.spef``
``final.odb``                       ``finish``   routed OpenROAD database, for ECOs
``constraints/cid_top.func.sdc``    (source)     functional constraints of the block
``constraints/cid_top.shift.sdc``   (source)     scan shift constraints of the block
==================================  ===========  ==============================================

There are three corners. Each model and SPEF is written in an OpenROAD
session of its own, with only that corner's Liberty loaded, because a session
with several corners gives the fast model the slow corner's clock-to-output
and would hide hold misses at the chip top.

=========  ==========================  ==================
Corner     Standard cell Liberty       Extraction rules
=========  ==========================  ==================
slow       ``ss_100C_1v60``            ``max``
typical    ``tt_025C_1v80``            ``nom``
fast       ``ff_n40C_1v95``            ``min``
=========  ==========================  ==================

The SRAMs have only a typical Liberty, and all three corners use it. Timing
through an SRAM (the sample, code, partial and accumulator memories) is
therefore an estimate at the slow and fast corners. The block's own sign-off
gives the SRAMs twice the cells' derate for that reason, but the models carry
no derate (see below).

``make views`` checks what it has written, and ``make check-views`` repeats
that check alone. It requires that:

* every signal port of the database is in the abstract and in each model,
  with its direction,
* the abstract is exactly the size of the die, with every pin on the layer
  where it was placed,
* every input has setup and hold arcs and every output a clock-to-output arc
  to its own clock, except for the ports listed under `Timing models`_,
* clock-to-output and clock insertion grow from fast to typical to slow,
* every model reads back together with the abstract without a warning,
* nearly every net in each SPEF has resistors, and the total capacitance
  grows from fast to typical to slow.

``make views-detects`` damages copies of the views (a port and one bit of a
bus port taken out of the slow model, a wrong abstract size, the slow model
passed off as the fast one) and expects the check to fail on each.

The ports are buses, as the RTL declares them, and the models write each as a
``bus`` group around its bits' pins. The views of the third full pass's final
database (runs/2026-12-23_third_full_pass.rst), written by ``make views``,
pass the check, with SPEF extracted from the routed layout (768.5, 708.6 and
630.9 pF in all at slow, typical and fast). That layout meets timing at every
corner but is not signed off: 100 pins exceed the 0.75 ns slew limit at ss,
and the RTL-to-netlist comparison and the cell count stay open.

Abstract
--------

The abstract is the die outline, 2,815.66 x 1,759.84 um, with its origin at
the die's lower left corner. It obstructs every layer from li1 to met5 over the
whole die, as ``write_abstract_lef -bloat_occupied_layers`` writes it. Signal
pins are on met2 on the north edge and on met3 on the west and east edges.
The supply pins are the met5 straps, 3.2 um wide at a 68 um pitch for each
net, which run from the west to the east edge, where the chip grid joins
them. Four shorter met5 pieces next to the north and south edges, over the
SRAM rows, belong to the same pins but do not reach the die edge.

Timing models
-------------

Each model is a single cell ``cid_top`` in a library named after its corner
(``cid_top_slow``, ``cid_top_typical``, ``cid_top_fast``), so the three can be
loaded together. Bus ports appear one bit at a time, named as in the netlist
(``evt_data[0]``, in Verilog ``\evt_data[0]``), and the chip netlist connects
them bit by bit. The supplies are ``pg_pin`` entries at the corner's voltage.

The models are written from the functional constraints with ``scan_en`` held
low, without the SDC's driving cell, port delays and derates. The chip top
therefore applies its own drivers, budgets and derates. Each clock port
carries the block's clock insertion as minimum and maximum clock tree path
arcs, and the clock-to-output and setup and hold values count from the clock
port. Time the chip with propagated clocks. With ideal clocks OpenSTA takes
the insertion off the clock-to-output arcs, which then read short by the
block's whole clock insertion. Note that each clock-to-output arc holds the
late value only, so a hold check at the chip top on the block's outputs is
optimistic by the block's early-to-late spread, and the chip top should keep
a hold margin there.

A few ports have no arc on purpose:

==========================  =================================================
Port                        Reason
==========================  =================================================
``scan_en``                 held low in the functional models
``smp_data[47:46]``         reserved, not read
``evt_data[59:53]``         constant 0 (bits 55:53 of the peak lag are 0 at
                            24 lags)
==========================  =================================================

The scan ports keep arcs to their chains' clocks, but only the flat netlist
with the shift constraints times the shift itself. The resets have setup arcs
and no hold arcs, as in the block's constraints.

Clocks and resets
-----------------

The three clocks ``clk``, ``ring_clk`` and ``pt_clk`` are asynchronous to each
other and enter on the north edge. The chip top must keep them unrelated in
its own constraints. ``rst_n`` and ``ring_rst_n`` are asynchronous and are
synchronized inside the block, so they need no timing at the chip top beyond a
bound of one ``clk`` period on their wires. Each reset must be held low for at
least four cycles of its clock while the clock runs.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, as
in the constraints. The sample stream has 5.6 ns on either side of the block
edge, the events 5.0 ns, the ring 20 ns and the pass-through bus 4.0 ns. The
pass-through bus has no reset and no function inside the block beyond its two
``pt_clk`` stages. Its inputs are on the west edge and its outputs on the east
edge at matching heights.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and all three clocks run at 25 MHz. Nine
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk``, chain 7 on ``ring_clk`` and chain 8 on ``pt_clk``, so a chip-level
chain that joins two of them needs its own lock-up stage, which the block does
not have. The clock gates are ``sdlclkp`` cells whose ``SCE`` pin follows
``scan_en``.

Spare cells
-----------

For metal-only ECOs inside the block, 336 spare cells (``spare_*``) stand in
24 clusters through the logic band, 312 gates and a ``conb_1`` for each
cluster. The gates' inputs are tied low and their outputs are open, so they
have no function and the timing models do not see them. They are in
``final.v`` and ``final.gds`` like any other cell, and chip-level LVS and
simulation take them as such. Together they take 1,922 um2, which raises the
placed utilization of the core from 50.13% to 50.17%. The design plan, section
"Spare cells", gives their kinds and places and how an ECO uses them.

IR drop
-------

The block's own limit is 3% per rail at 5 mW for each SRAM, fed at the west
and east ends of the met5 straps. A chip-level grid adds its own drop to the
block's, so the chip top must leave the block that share of the budget.
