First synthesis at 32 lags
==========================

The first synthesis of the complete RTL ran the flow's synthesis stage
(``flow/synth.tcl``: Yosys with ``read_slang``, flat, Kogge-Stone adders,
ABC mapped for delay, the approved cell list as ``dont_use``) on commit
``2c86282`` with ``LAGS = 32``. The approved-cell check found no banned cell.

::

    72909 5.59E+05 cells
    Chip area for module '\cid_top': 558820.953600
    build/.../1_synth.v: ... 0 outside the approved list

That is twice the planned 36,000 cells. Each unit was also synthesized alone
(plain ABC mapping, no delay script) to see where the cells go:

==================  ======  ======
Unit                Cells   Flops
==================  ======  ======
``cid_correlator``  14,653  4,161
``cid_realign``     15,494  2,347
``cid_rotator``      5,004    427
``cid_derotator``    3,792    258
``cid_registers``    3,379  1,033
``cid_combiner``     3,171  1,438
``cid_detector``     1,081    243
others               1,180    566
==================  ======  ======

The realignment and the rotator carry most of the excess over the plan's
estimates, in the exact arithmetic of the conjugate product, the line fit and
the rotation, and the delay-mapped flat netlist adds about a third in
buffers and faster adders. The correlator costs about 390 cells a lag
instead of 290.

Decision: the lag count takes the lowest legal value, ``LAGS = 24``, which is
the value in 24 to 32 that comes nearest the planned size. The second
synthesis at 24 lags is recorded with the first placement.
