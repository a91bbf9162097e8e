Runs
====

One row for each run of the flow that decided something. Slack is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates and the setup uncertainty,
clocks ideal, wires estimated from placement. Hold, overflow and DRC need a
clock tree and routing, which no run has reached yet.

==========  ======  ========  ===============  ============  ========  ======  ========  =====  ===============================  ==============================
Date        Commit  Lags      Stage reached    WNS clk (ns)  TNS (ns)  Hold    Overflow  DRC    Area (cells um2 / util.)         Record
==========  ======  ========  ===============  ============  ========  ======  ========  =====  ===============================  ==============================
2026-12-22  2c86282  32       synthesis        --            --        --      --        --     558,821 (72,909 cells)           2026-12-22_synthesis_lags32
2026-12-22  2c86282  32       global place     -1.62         -167      --      --        --     50% after placement              2026-12-22_first_placement
2026-12-22  2c86282  32       detailed place   -1.38         --        --      --        --     50% after placement              2026-12-22_first_placement
2026-12-22  c58a4cf  24       floorplan        --            --        --      --        --     520,925 (67,436 cells), 46.06%   CI run of make test
2026-12-22  2d074c0  24       global place     -0.648        -3.37     --      --        --     527,481 (68,385 cells), 46.06%   2026-12-22_placement_cordic
2026-12-22  2d074c0  24       detailed place   -0.588        -4.27     --      --        --     50% after placement              2026-12-22_placement_cordic
==========  ======  ========  ===============  ============  ========  ======  ========  =====  ===============================  ==============================
