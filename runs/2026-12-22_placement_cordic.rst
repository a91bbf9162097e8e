Placement after the CORDIC and event-queue changes
==================================================

The first placement missed setup by 1.38 ns, on the CORDIC stages, the
realignment's second product and the detector's event queue (see
2026-12-22_first_placement). Two RTL changes followed (commit ``2d074c0``):

* Each CORDIC step forms both the sum and the difference and selects one
  with the previous step's sign, so the sign drives only the selects and no
  longer runs through the next adder.
* The detector keeps its four events in a ring with registered pointers, and
  the head entry sits in its own register that drives ``evt_data``, so a push
  or pop no longer shifts every entry.

The same flow (commit ``2d074c0``'s scripts, 24 lags, 8 threads,
timing-driven and routability-driven global placement) then gave::

    68385 5.27E+05 cells
    outline: die 2815.66 x 1759.84 um (aspect 1.6000), core 2795.42 x 1738.08 um
    starting utilization 46.06% = (cells 527481 + macros 1710292 um2) / core 4858664 um2
    clk      worst setup slack   -0.648 ns     (global placement, tns -3.37)
    clk      worst setup slack   -0.588 ns     (detailed placement, tns -4.27)
    ring_clk worst setup slack   10.241 ns
    pt_clk   worst setup slack    4.678 ns

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
WNS clk, global placement    -1.62 ns    -0.648 ns
WNS clk, detailed placement  -1.38 ns    -0.588 ns
TNS clk, global placement    -167 ns     -3.37 ns
Cells at synthesis           72,909      68,385
                             (32 lags)   (24 lags)
===========================  ==========  ==========

The worst endpoints are now the realignment's second product
(``u_realign.product_second``, -0.59 ns) and a few CORDIC stage bits
(-0.30 ns), so the 0.63 ns target at placement is met with 0.04 ns to spare.
No timing repair beyond ``repair_design`` has run yet, and the clocks are
ideal. The whole run took 44 minutes, most of it in the timing-driven repair
passes of global placement.
