First placement
===============

The first placed run of the complete RTL (commit ``2c86282`` with the port-1
clock change of ``c58a4cf``, 32 lags) went
through synthesis, floorplan, taps, power grid, scan flop replacement and
timing-driven, routability-driven global placement with 8 threads, then
detailed placement. Global placement took about 45 minutes, most of it in the
two timing-driven repair passes over 73,000 nets.

::

    clk      worst setup slack   -1.618 ns     (global placement)
    ring_clk worst setup slack   10.355 ns
    pt_clk   worst setup slack    3.038 ns
    tns max -167.13
    clk      worst setup slack   -1.384 ns     (detailed placement)

The 296 failing endpoints, grouped by register:

====================================  ============  =========
Endpoints                             Worst (ns)    Count
====================================  ============  =========
``u_realign.cordic_x``, ``cordic_y``  -1.62         48
``u_realign.product_second``          -1.02         11
``count_event`` (registers)           -0.93         1
``u_detector.shifted``                -0.89         171
``evt_data`` output registers         -0.67         57
``u_detector`` slot and number        -0.59         7
====================================  ============  =========

The worst path runs from ``u_realign.cordic_y[0][20]`` through about 35 gate
levels, mostly drive-1 NAND3, A21OI and O21AI cells, to the next CORDIC
stage register. These are the three chained add-subtract steps of one CORDIC
stage, each step's direction being the sign of the previous sum, and the
mapper did not keep a prefix carry there. The detector's event queue shifts
every entry on each push and pop, so its enables fan out to 171 flops.

Diagnosis: the misses are in the logic, not the floorplan. Placement is not
crowded (50% after placement) and the ring and pass-through clocks have ample
slack. The fix goes into the RTL: a fast sign for each CORDIC step, a
circular event queue with registered flags, and registered event outputs.
Until a placed run with that RTL is recorded, the 0.63 ns target at
placement is open (see the README).
