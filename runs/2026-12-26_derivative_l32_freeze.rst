Derivative freeze
=================

``cid_top_l32`` is ``cid_top`` at the planned 32 lags, built from the same RTL
and scripts with its own outline. Its RTL and synthesis settings were frozen
at commit ``823209b`` (record "Derivative at 32 lags: trials before the
freeze"), and the freeze commit ``90b8143`` adds only the Makefile fix that
gives each level its own ``CELL_AREA``. Its synthesis there has 59,900 cells
and 497,911.2864 um2 without the SRAMs, which sizes the outline at 46% and
1.6:1: a die of 2,798.18 x 1,748.96 um (46.02% starting utilization). Its IR
feed points were printed from its own power grid.

The run was one ``make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` in a
fresh clone at ``90b8143`` beside the locked limits, from an empty build
folder, after ``signoff lock`` had passed there (``LOCK PASS``, 0 of 20 locked
files missing or changed). ``make signoff`` built and signed off both levels
side by side at 7 threads each, from 00:46 to 02:48 (122 min). CI's
``.ci/run`` ran on the same machine for 35 minutes of it, and an earlier
layout's sign-off at low priority for 50. The verdicts:

::

   SIGNOFF PASS cid_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL cid_top_l32 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

``cid_top``'s final netlist, DEF and GDS have release 1.4's checksums
(``make build-checksums``: 4c441ece..., dd39ea05..., 876e61e9...), and every
stage database from the floorplan to the final one equals the release build's
byte for byte (``cmp``). Every own check of both levels passed, with its failing cases
(status 0 for each), so the derivative's only miss is sign-off's setup slack.
``make signoff`` exited 2 on that miss. The check lines are in
``runs/2026-12-26_derivative_l32_freeze_signoff.txt``, and both levels' rows
in ``runs/signoff.csv``.

The miss
--------

::

   FAIL  slack        35 of 36 items passed, 250 s
         fail setup/func/ss_100C_1v60: -0.046189 ns (at least 0), sum_i[1]_reg/Q to combiner_wdata_i[4]_reg/D; 2 of 21955 endpoints miss, by 0.05452 ns in all

The path runs from the combiner's sum register through two hold delay cells
(``hold27241`` and ``hold25470``, ``dlygate4sd3_1``, 1.22 and 1.34 ns) into the
saturating adder that writes ``combiner_wdata_i``. The hold repair put them in
series between the register and all six of its loads, so every path from the
register carries them, this setup path too. The derivative's first layout, whose detailed
placement differed from this one (below), passed ``slack`` in a sign-off run
that was stopped before ``drc``. The row stands in ``signoff/pending`` and is
the next work: the delay cells belong on the branch that needs them.

Detailed placement of the derivative did not repeat once. From equal
inputs (equal scan-stitched databases and the same checksum file for the
stage), the first layout's ``optimize_mirroring`` mirrored 29,817 instances
and this run's 29,815, and the databases differ from there on. Two later
runs of ``flow/detail_place.tcl`` at 7 threads from this run's scan-stitched
database (``/var/cache/cid/l32/dp_a`` and ``dp_b``, side by side) mirrored
29,815 and wrote this run's database byte for byte. ``cid_top``'s stages
repeat at 7 threads, as in every earlier build. The cause was not found.

Figures
-------

=========================================  =====================  =====================
Figure                                     ``cid_top``            ``cid_top_l32``
=========================================  =====================  =====================
verdict                                    SIGNOFF PASS           SIGNOFF FAIL (slack)
synthesized cells                          55,552                 59,900
die (um)                                   2,776.56 x 1,735.36    2,798.18 x 1,748.96
die area (um2), aspect                     4,818,331, 1.6000      4,893,905, 1.5999
cell area at sign-off (um2)                744,010                802,996
wire length (um)                           3,653,800              4,185,440
workload power (mW)                        85.71                  91.29
setup, func, ss (ns)                       +0.384                 -0.046 (2 endpoints)
hold, ff (ns)                              +0.032                 +0.037
setup, shift, ss (ns)                      +6.04                  +5.70
clock-pin slew at tt (ps)                  109.38                 119.56
SRAM clock pins at tt (ps)                 61 to 83               60 to 83
``clk`` port register skew, ss (ns)        0.393                  0.248
worst slew, ss (ns)                        0.583                  0.629
IR drop vccd1 / vssd1                      0.267% / 0.277%        0.289% / 0.290%
sample inputs at placement (ns)            1.603                  1.149
realignment latency (cycles)               20                     20
snippet rate (cycles)                      512                    512
spare cover                                9,805 registers, 264   10,749 registers, 278
=========================================  =====================  =====================

The derivative's goals pass 6 of 6 (snippet rate, pass-through latency,
aspect 1.5999 against 1.599 to 1.601, power 91.29 mW against at most 100.0).
Its locked limits have no die area window yet. Both levels' bench, coverage
and mutant draws passed in this run, each with the four survivors that
release 1.4 has (13, 93, 94 and 110).

The layout picture is ``runs/layout_cid_top_l32.png``, drawn by ``make picture
LEVEL=cid_top_l32 PICTURE_DB=build/cid_top_l32/final.odb`` in the clone.
