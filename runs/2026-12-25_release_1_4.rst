Release 1.4
===========

Release 1.4 is layout revision 2 signed off at its own outline (2,776.56 x
1,735.36 um), with every one of the project's own checks passing. Its RTL and
synthesis settings are those frozen at ``f86142a``. Against the freeze run it
changes only the flow: the SRAM clock gates stand ``FIRM`` outside the
keep-out channels from global placement on, global placement weights the port
paths by the port check's margin and puts the input capture registers beside
their logic, rebuffer chains are removed after the setup repairs, the write
pin nets are held during the repairs, and antenna repair keeps the held cells
held. The trials behind each change are in the record "Release 1.4 trials".

Release build
-------------

The release commit is ``8b43fac``. Two fresh clones of it, ``/work/rel14``
and ``/work/rel14b``, sat beside the locked limits, each with an empty build
folder. In each, ``signoff lock`` passed first, then one ``make signoff
THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran, the two side by side
(16:38 to 18:29, 111 min each). Both ended SIGNOFF PASS and ``make`` exited 0:

::

   LOCK PASS
   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0 at 18:28:56

``lock`` passed (3 of 3 items) and ``goals`` 9 of 9. Every own check passed
on the final database, and each failing case failed as it must: approved
cells, the floorplan check (0 logic cells in the macro channels, 52 write pin
buffers within 12 um of their pins) with its five failing cases, the port
path check at detailed placement with its failing case, the scan chain check,
four-state, scan shift, latency (20 cycles against 21), the spare cover
(264 clusters, 3,696 cells) with its failing cases, and the SRAM gate check
with its failing case:

::

   PASS smp_in      1.603 ns  smp_valid -> count_short_reg/D
   PASS 0 logic cells in the macro channels
   PASS: 28 SRAM clock gates and buffers FIRM in their clock tree places, clock pins within 150 ps at tt

Then ``signoff run signoff/cid_top.toml --release -j 7 --out
build/signoff_release`` ran on the first build:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines of both calls are in ``runs/2026-12-25_release_1_4_signoff.txt``,
and the rows that the release build wrote are in ``runs/signoff.csv``.

Repeatability
-------------

``make build-checksums`` gave the same checksums in both builds:

::

   4c441ecebea3170ef780e06197e8f830fd69f34d89baf98ebb2cc1e91a80a58f  final.v
   dd39ea0595b61cad24b1655299e2263d0adaccf101df2b8f234f2acf4e5036a0  final.def
   876e61e93abfe9443e9398aed7c09728aa386a592dd933cb8a1155117037ad07  final.gds

The SRAM clock gates
--------------------

The 14 gates and their ``clkbuf_8`` stand ``FIRM`` in the same places at the
clock tree stage and on the final database (``make check-sram-gates``, 28
equal lines). The SRAM clock pins read 61 to 83 ps of slew at tt on the final
extraction (limit 150 ps), and sign-off's clock-pin slew at tt is 109.38 ps
at worst over all 9,806 register clock pins. Antenna repair ran four times
(global route, two rounds after detailed routing, route repair) and left 23,
3, 0 and 2 held cells ``PLACED``, which got their status back without a
move.

Figures
-------

=============================  =====================  =====================  =====================  =====================
Figure                         Release 1.3, rev. 1    Rev. 2 reference       Rev. 2 freeze          Release 1.4
                               (``3abbcf7``)          (``fa167fc``)          (``f86142a``)          (``8b43fac``)
=============================  =====================  =====================  =====================  =====================
synthesized cells              66,840                 68,321                 55,552                 55,552
die                            2,815.66 x 1,759.84    2,815.66 x 1,759.84    2,776.56 x 1,735.36    2,776.56 x 1,735.36
cell area (um2)                753,320                767,421                744,250                744,010
wire length (um)               3,861,300              4,017,110              3,657,266              3,653,800
workload power (mW)            118.98                 119.40                 85.57                  85.71
setup, ss (ns)                 +0.301                 +0.317                 +0.184                 +0.384
hold, ff (ns)                  +0.036                 +0.030                 +0.037                 +0.032
sample inputs at placement     1.457                  1.080 (``717809b``)    0.721 (missed)         1.603
IR drop vccd1 / vssd1          0.408% / 0.367%        0.407% / 0.366%        0.267% / 0.276%        0.267% / 0.277%
=============================  =====================  =====================  =====================  =====================

The sample input figure is the port check at detailed placement in ns; release
1.3's was read from its revision 0 database, which revision 1 keeps. The
power splits into clock 15.16 mW, sequential 15.58 mW, combinational
16.64 mW and macro 38.34 mW (35.00 mW of it the SRAMs' fixed part), and the
pass-through draws 10.60 mW (``make power-breakdown`` on the release build).
The 6,070 registers behind a clock gate draw 0.94 mW and the 3,736
free-running ones 14.64 mW. Setup's worst path at ss is
``u_correlator.g_broadcast[0].copy_i[1]_reg`` to
``u_correlator.g_lag[1].accumulator_i[18]_reg``, and hold's at ff runs from
``scan_in[2]`` to ``u_rotator.capture0[16]_reg/SCD``.

Hand-off
--------

``make handoff THREADS=4`` in the release clone, after the release call had
started beside it, packaged revision 2 in 12 min: GDS, LEF, Liberty and SPEF
at the three corners, the scan netlist, the SDC by mode and corner, the
routed database, the timing, IR and approved-cell reports and the manifest.
The views check passed on the package, and its four damaged copies (a port,
a bus bit, the outline, the corner order) failed. The SPEF holds 693.8, 639.6
and 568.9 pF at the slow, typical and fast corners. The manifest names
``8b43fac`` and lists two files changed in the clone, ``runs/signoff.csv``
(written by the release build's ``--record``) and ``runs/layout.png`` (the
picture, drawn there before the package was made).

What was not done
-----------------

- The mutant draw keeps its four survivors, among them
  ``u_partial0.u_port0_gate.enable`` stuck at 1, which the revision proof's
  gate part catches and no bench run can see.
- The route repair stage's legalization can leave a resized cell against a
  locked tie cell's padding: the repeater trial stopped twice on
  ``spare_187_tie``, the second time with the antenna diodes already
  legalized again. The release builds did not meet it; the cause in the
  legalization was not found.
- The builds were compared at 7 threads only.
