Revision 2 reference layout
===========================

Layout revision 2 carries revision 1's function in the main tree's RTL:
``CONFIG`` reads 0x00000218 and ``STATUS`` bit 2 is event pending, as the
interface specification gives them in its section "Layout revisions". This
run is revision 2's reference layout, built with the present flow, and the
baseline that its power and area recovery is measured against. It is not a
release.

The run was one ``make signoff THREADS=7 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` in a fresh clone at commit ``fa167fc`` beside the
locked limits, with an empty build folder, from 03:03 to 05:20 (137 min:
synthesis to GDS 97 min, sign-off 31 min, own checks 9 min). It ended:

::

   SIGNOFF FAIL cid_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed (the copies equal the locked limits). Every own check passed
(approved cells, floorplan and its failing cases, port paths and its failing
case, scan chains, four-state, scan shift, latency 20 cycles against 21). Its
``cid_top`` rows of ``runs/signoff.csv`` are committed as revision 2's
reference, and the check lines are in
``runs/2026-12-25_revision_2_reference_signoff.txt``.

The miss
--------

``electrical`` failed on one net at ss, in both modes:

::

   fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_423/DIODE 0.7988 ns (at most 0.75), ANTENNA_422/DIODE 0.7988 ns (at most 0.75)

The net runs 680 um from a ``buf_6`` in the band (``place21714``, y = 1,034
um) up the sample memory's west side to the write-pin buffer of ``u_sample0``
``din0[8]`` in its edge channel (y = 1,714 um), and the antenna repair put
eleven diodes beside that buffer. The mop-up after routing listed it among
the misses on its own extraction (0.798 ns), but its ``repair_design`` timed
the net on wire-load estimates (EST-0027), reported it repaired, and changed
nothing. Release 1.1's build had no miss left at that stage, so the gap did
not show before.

Commit ``717809b`` makes the mop-up buffer every net that is still over its
slew or capacitance limit on the extracted wires after ``repair_design``,
with a ``buf_8`` halfway to its loads. On a copy of this build from the
repair stage (the reference's own databases, with only
``flow/route_mopup.tcl`` changed) the stage added one buffer, and ``signoff
run --only parasitics,electrical,routing,antenna,slack,placement`` passed all
six, ``electrical`` 19 of 19. The reference itself keeps its miss.

The fix was then built in full: a second ``make signoff THREADS=7
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a fresh clone at ``717809b`` beside
the locked limits, from an empty build folder, 05:17 to 07:34 (137 min:
synthesis to GDS 98 min, sign-off 30 min, own checks 9 min), while other work
shared the machine. It ended:

::

   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``lock`` passed and every own check passing (make exit 0). Its
synthesized netlist and every stage database up to the repair after routing
(``12_route_repair.odb``) equal the reference's byte for byte, although
``flow/synth.tcl`` and ``flow/detail_place.tcl`` had changed in between
without changing their output here. The mop-up added the one buffer, and its
final netlist, DEF and GDS equal those of the fix check's copy. Its figures
differ from the reference's by one cell, 15 um2 of cell area (767,436 um2), 13
um of wire and 0.0002 mW, and its slack is the same. The check lines are in
``runs/2026-12-25_revision_2_reference_fixed_signoff.txt``. The reference's
rows stay the baseline, since the two agree to well within the record check's
2%.

``make handoff`` in that build packaged revision 2 from its run: the manifest
names SIGNOFF PASS cid_top, 29 passed, its 57 checksummed files all verify,
and the views check passed with its four damage cases rejected.

Figures
-------

The release 1.1 column is sign-off's figures of release 1.3's rebuild of
release 1.1's layout, which equals it byte for byte.

=========================  ==============  ==============  =======
Figure                     Release 1.1     Reference       Change
=========================  ==============  ==============  =======
synthesized cells          65,205          68,321          +4.8%
synthesized area           517,873 um2     529,340 um2     +2.2%
placed cells               81,623          84,794          +3.9%
cell area (sign-off)       753,180 um2     767,421 um2     +1.9%
workload power             118.98 mW       119.40 mW       +0.4%
clock group                17.18 mW        17.40 mW        +1.3%
sequential group           21.00 mW        20.99 mW        0.0%
combinational group        18.81 mW        19.01 mW        +1.1%
macro group                61.99 mW        61.99 mW        0.0%
setup slack, ss            +0.301 ns       +0.317 ns
hold slack, ff             +0.036 ns       +0.030 ns
wire length                3,859,246 um    4,017,110 um    +4.1%
vias                       616,085         644,139         +4.6%
IR drop                    0.408%          0.407%
=========================  ==============  ==============  =======

Synthesis moves by 3,116 cells for two read-only fields, because the delay
mapping restructures with any change (revision 1's RTL gave 66,847 in
release 1.3's build). The die, core and outline are revision 0's frozen ones
(``CELL_AREA`` 525,719 um2), so the starting utilization is 46.10%.

The breakdowns of power and cells, the recovery candidates and the two
trials are in the design plan, section "Power and size of revision 2". The
tables behind them are ``make power-breakdown``, ``gating-share`` and
``cell-breakdown`` on this build (``runs/2026-12-25_revision_2_reference_breakdown.txt``),
and ``make stage-report`` on this build's and the area trial's stages with
the spare plan's head (``runs/2026-12-25_revision_2_reference_stages.txt``).
The headlines:

* The SRAMs are 61.99 mW, of which 35.00 mW is the requirements' fixed 5 mW
  each and 26.88 mW their clock pins, charged on every edge. Five ports are
  tied off in the RTL yet clocked (9.02 mW), and the used ones are selected in
  2.3% to 26.7% of the cycles.
* The clock tree is 17.18 mW (14.4%). The 5,758 free-running registers draw
  20.84 mW and the 4,048 gated ones 0.15 mW.
* The flat netlist has 1.50 times the hierarchical synthesis's cells, most of
  the excess in ``u_realign`` (11,330) and ``u_rotator`` (4,178). The layout
  adds 42% to the area in logic and clock tree: the scan swap 61,284 um2,
  buffers and inverters 77,893 um2, resizing 46,073 um2, the clock tree
  39,129 um2.
* At global route the present flow has 79,809 cells and -0.015 ns at ss; the
  area-mapped trial has 71,939 cells (-9.9%) and -1.442 ns with 857 failing
  endpoints, so it does not close.
* The spare plan by distance needs 236 clusters (3,304 cells, 18,898 um2) on
  this layout at a reach of 70 um.

What was not done
-----------------

* Only one build of each commit was made, so repeatability at 7 threads
  rests on the two commits' equal databases up to the mop-up.
* Only the area mapping went through layout as a second trial. The other
  candidates are estimates.
* Power is sign-off's typical-corner workload figure. The SRAM views are
  typical only, so SRAM-pin timing and power are estimates, as before.
