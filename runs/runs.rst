Runs
====

One row for each run of the flow that decided something. Slack is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates and the setup uncertainty.
Up to detailed placement the clocks are ideal and wires estimated from
placement; from the clock tree on the clocks are propagated, and the routed
row gives the sign-off's extracted figure. Hold is the worst over the corners
that the stage timed. DRC is the detailed router's violation count.

==========  =======  ====  ==============  ============  ========  ======  ========  ======  ==============================  ===================================
Date        Commit   Lags  Stage reached   WNS clk (ns)  TNS (ns)  Hold    Overflow  DRC     Area (cells um2 / util.)        Record
==========  =======  ====  ==============  ============  ========  ======  ========  ======  ==============================  ===================================
2026-12-22  2c86282  32    synthesis       --            --        --      --        --      558,821 (72,909 cells)          2026-12-22_synthesis_lags32
2026-12-22  2c86282  32    global place    -1.62         -167      --      --        --      50% after placement             2026-12-22_first_placement
2026-12-22  2c86282  32    detailed place  -1.38         --        --      --        --      50% after placement             2026-12-22_first_placement
2026-12-22  c58a4cf  24    floorplan       --            --        --      --        --      520,925 (67,436 cells), 46.06%  CI run of make test
2026-12-22  2d074c0  24    global place    -0.648        -3.37     --      --        --      527,481 (68,385 cells), 46.06%  2026-12-22_placement_cordic
2026-12-22  2d074c0  24    detailed place  -0.588        -4.27     --      --        --      50% after placement             2026-12-22_placement_cordic
2026-12-23  ece9015  24    global place    -0.09         -0.15     --      --        --      525,719 (67,175 cells), 46.02%  2026-12-23_first_full_pass
2026-12-23  ece9015  24    clock tree      +0.756        0         +0.037  --        --      51% after the tree              2026-12-23_first_full_pass
2026-12-23  ece9015  24    global route    -0.385        -4.67     +0.016  0         --      --                              2026-12-23_first_full_pass
2026-12-23  ece9015  24    routed, GDS     +0.065        0         met     0         3,588   4 router passes                 2026-12-23_first_full_pass
2026-12-23  9d1413f  24    global route    -0.721        -36.5     -0.008  0         33,121  met1 70% free, stopped          2026-12-23_first_full_pass
2026-12-23  9afd191  24    global place    -1.084        -23.9     --      --        --      523,159 (67,403 cells), 45.97%  2026-12-23_second_full_pass
2026-12-23  9afd191  24    detailed place  -0.869        -24.2     --      --        --      50% after placement             2026-12-23_second_full_pass
2026-12-23  9afd191  24    clock tree      +0.159        0         +0.025  --        --      leaves split, port regs moved   2026-12-23_second_full_pass
2026-12-23  9afd191  24    global route    -0.971        -37.3     +0.019  0         --      52% after antenna repair        2026-12-23_second_full_pass
2026-12-23  9afd191  24    detailed route  -0.299        --        -0.033  0         0       16 passes, 3 antenna rounds     2026-12-23_second_full_pass
2026-12-23  a62f3b3  24    route repair    -0.784        --        --      0         0       set aside, extracted at finish  2026-12-23_second_full_pass
2026-12-23  717cf35  24    routed, GDS     -0.299        -1.58     +0.001  0         0       sign-off; DRC and LVS pass      2026-12-23_second_full_pass
2026-12-23  330bcab  24    clock tree      +0.238        0         +0.043  --        --      feeds of driver copies cut      2026-12-23_third_full_pass
2026-12-23  330bcab  24    global route    -0.995        -29.5     +0.024  0         --      met1 40% used                   2026-12-23_third_full_pass
2026-12-23  330bcab  24    detailed route  -0.295        -1.12     -0.039  0         0       19 passes, 3 antenna rounds     2026-12-23_third_full_pass
2026-12-23  330bcab  24    route repair    -0.126        -0.99     +0.039  0         0       stage's own extraction          2026-12-23_third_full_pass
2026-12-23  330bcab  24    routed, GDS     -0.0143       -0.0143   +0.024  0         0       sign-off OPEN, replaced         2026-12-23_third_full_pass
2026-12-23  9a84938  24    route repair    -0.013        -0.04     +0.039  0         0       stage's own extraction          2026-12-23_third_full_pass
2026-12-23  9a84938  24    routed, GDS     +0.099        0         +0.022  0         0       sign-off OPEN; DRC, LVS pass    2026-12-23_third_full_pass
2026-12-23  fb96a66  24    clock tree      +0.399        0         +0.042  --        --      50% after placement             2026-12-23_closure_pass
2026-12-23  fb96a66  24    global route    +0.030        0         +0.036  0         --      repaired on global routes       2026-12-23_closure_pass
2026-12-23  fb96a66  24    routed, GDS     +0.210        0         +0.030  0         0       sign-off FAIL: port skew, slew  2026-12-23_closure_pass
2026-12-23  1400173  24    clock tree      +0.784        0         +0.038  --        --      50% after placement             2026-12-23_closure_pass
2026-12-23  1400173  24    global route    +0.012        0         +0.037  0         --      repaired on global routes       2026-12-23_closure_pass
2026-12-23  4975787  24    routed, GDS     +0.226        0         +0.042  0         0       SIGNOFF PASS; DRC, LVS pass     2026-12-23_closure_pass
2026-12-23  1adedcb  24    release         +0.226        0         +0.042  0         0       --release PASS; package built   2026-12-23_release_1_0
2026-12-23  c43dbd4  24    global place    -0.858        -4.71     --      --        --      fresh clone, empty folder       2026-12-24_release_1_0
2026-12-23  c43dbd4  24    clock tree      +0.399        0         +0.042  --        --      50% after placement             2026-12-24_release_1_0
2026-12-24  c43dbd4  24    global route    +0.045        0         +0.037  0         --      repaired on global routes       2026-12-24_release_1_0
2026-12-24  c43dbd4  24    routed, GDS     +0.156        0         +0.028  0         0       sign-off FAIL: clk port slew    2026-12-24_release_1_0
2026-12-24  da87c39  24    routed, GDS     --            --        --      0         0       sign-off FAIL: a22oi_1 slew     2026-12-24_release_1_0
2026-12-24  d0c7488  24    routed, GDS     +0.142        0         +0.028  0         0       SIGNOFF PASS; DRC, LVS pass     2026-12-24_release_1_0
2026-12-24  4a2cb5f  24    release         +0.142        0         +0.028  0         0       --release PASS; package built   2026-12-24_release_1_0
2026-12-24  1ba5425  24    global place    -1.327        -11.13    --      --        --      two builds, equal DEFs          2026-12-24_release_1_1
2026-12-24  1ba5425  24    clock tree      +0.843        0         +0.042  --        --      51% after the tree              2026-12-24_release_1_1
2026-12-24  1ba5425  24    global route    -0.081        -0.10     +0.025  0         --      repaired on global routes       2026-12-24_release_1_1
2026-12-24  1ba5425  24    routed, GDS     +0.301        0         +0.036  0         0       SIGNOFF PASS; builds equal      2026-12-24_release_1_1
2026-12-24  78edf62  24    release         +0.301        0         +0.036  0         0       --release PASS; package built   2026-12-24_release_1_1
2026-12-24  c128ad4  24    routed, GDS     +0.301        0         +0.036  0         0       base rebuilt, checksums equal   2026-12-24_release_1_2
2026-12-24  7109678  24    release         +0.301        0         +0.036  0         0       base --release PASS             2026-12-24_release_1_2
2026-12-24  7109678  24    rev. 1 ECO      +0.301        0         +0.036  0         0       rev. 1 FAIL, 26 passed          2026-12-24_release_1_2
2026-12-24  6e01f73  24    rev. 1 ECO      +0.301        0         +0.036  0         0       rev. 1 OPEN: electrical         2026-12-24_release_1_2
2026-12-24  3abbcf7  24    rev. 1 ECO      +0.301        0         +0.036  0         0       trial: rev. 1 PASS, 31 passed   2026-12-24_release_1_3
2026-12-24  3abbcf7  24    routed, GDS     +0.301        0         +0.036  0         0       base PASS, checksums equal      2026-12-24_release_1_3
2026-12-24  3abbcf7  24    rev. 1 ECO      +0.301        0         +0.036  0         0       rev. 1 PASS, ECO repeats        2026-12-24_release_1_3
2026-12-24  3abbcf7  24    release         +0.301        0         +0.036  0         0       --release PASS, both levels     2026-12-24_release_1_3
2026-12-25  fa167fc  24    global route    -0.015        -0.023    +0.035  0         --      753,159 um2, rev. 2 reference   2026-12-25_revision_2_reference
2026-12-25  fa167fc  24    routed, GDS     +0.317        0         +0.030  0         0       rev. 2 FAIL: electrical         2026-12-25_revision_2_reference
2026-12-25  fa167fc  24    global route    -1.442        -262.2    +0.045  0         --      721,712 um2, area mapping       2026-12-25_revision_2_reference
2026-12-25  717809b  24    routed, GDS     +0.317        0         +0.030  0         0       rev. 2 PASS, 29 passed          2026-12-25_revision_2_reference
2026-12-25  c09ab46  24    global route    -0.067        -0.200    +0.045  0         --      746,904 um2, SRAM clock gates   design plan, Recovery of revision 2
2026-12-25  7b472c2  24    global route    -0.060        -0.060    +0.040  0         --      766,735 um2, register gates     design plan, Recovery of revision 2
2026-12-25  7d37991  24    global route    -0.638        -1.133    +0.041  0         --      721,811 um2, Brent-Kung adders  design plan, Recovery of revision 2
2026-12-25  7d37991  24    global route    -0.004        -0.004    +0.041  0         --      755,779 um2, unsized mapping    design plan, Recovery of revision 2
2026-12-25  7d37991  24    global route    -0.047        -0.077    +0.043  0         --      721,611 um2, mixed adders       design plan, Recovery of revision 2
2026-12-25  5b22927  24    global route    -0.017        -0.017    +0.038  0         --      724,997 um2, together           design plan, Recovery of revision 2
2026-12-25  cea1fed  24    global route    -0.073        -0.323    -0.022  0         --      707,071 um2, Booth rotator      design plan, Recovery of revision 2
2026-12-25  f86142a  24    global route    -0.081        -0.237    -0.002  0         --      710,687 um2, rev. 2 freeze      2026-12-25_revision_2_freeze
2026-12-25  f86142a  24    routed, GDS     +0.184        0         +0.037  0         0       rev. 2 freeze PASS, 2 own miss  2026-12-25_revision_2_freeze
2026-12-25  b4c3c8c  24    detailed place  --            --        --      --        --      smp_in 1.346 ns, T1 budgets     2026-12-25_release_1_4_trials
2026-12-25  b4c3c8c  24    global route    -0.502        -1.952    +0.012  0         --      T1, rebuffer chains left        2026-12-25_release_1_4_trials
2026-12-25  b4c3c8c  24    global route    -0.617        -1.439    +0.035  0         --      T2, pass-through repeaters      2026-12-25_release_1_4_trials
2026-12-25  8292996  24    detailed place  --            --        --      --        --      smp_in 1.603 ns, T3 captures    2026-12-25_release_1_4_trials
2026-12-25  8292996  24    global route    -0.073        -0.086    +0.033  0         --      711,528 um2, T3                 2026-12-25_release_1_4_trials
2026-12-25  8b43fac  24    global route    -0.073        -0.086    +0.033  0         --      release build                   2026-12-25_release_1_4
2026-12-25  8b43fac  24    routed, GDS     +0.384        0         +0.032  0         0       PASS, own checks, builds equal  2026-12-25_release_1_4
2026-12-25  8b43fac  24    release         +0.384        0         +0.032  0         0       --release PASS; package built   2026-12-25_release_1_4
2026-12-26  823209b  32    detailed place  -0.451        --        --      --        --      497,911 (59,907 inst.), 46.02%  2026-12-26_derivative_l32_trials
2026-12-26  823209b  32    global route    -0.020        -0.020    +0.041  0         --      767,116 um2, first layout       2026-12-26_derivative_l32_trials
2026-12-26  90b8143  24    routed, GDS     +0.384        0         +0.032  0         0       PASS, release 1.4's checksums   2026-12-26_derivative_l32_freeze
2026-12-26  90b8143  32    global route    -0.002        -0.00     +0.020  0         --      freeze run                      2026-12-26_derivative_l32_freeze
2026-12-26  90b8143  32    routed, GDS     -0.046        -0.055    +0.037  0         0       FAIL slack; own checks pass     2026-12-26_derivative_l32_freeze
2026-12-26  7f9212b  24    global route    -0.122        -0.19     +0.032  0         --      core-reset change, run 1        2026-12-26_core_reset_layout
2026-12-26  7f9212b  32    global route    -0.060        -0.11     +0.039  0         --      core-reset change, run 1        2026-12-26_core_reset_layout
2026-12-26  7f9212b  24    routed, GDS     met           0         met     0         0       FAIL parasitics (one tie net)   2026-12-26_core_reset_layout
2026-12-26  7f9212b  32    routed, GDS     met           0         met     0         0       slack met; pending row stale    2026-12-26_core_reset_layout
2026-12-26  f1155d7  24    routed, GDS     +0.162        0         +0.041  0         0       PASS; spare cover missed        2026-12-26_core_reset_layout
2026-12-26  f1155d7  32    routed, GDS     +0.273        0         +0.041  0         0       PASS; spare cover missed        2026-12-26_core_reset_layout
2026-12-26  4815973  24    routed, GDS     +0.163        0         +0.041  0         0       PASS; own checks but latency    2026-12-26_core_reset_layout
2026-12-26  4815973  32    routed, GDS     +0.273        0         +0.041  0         0       PASS; own checks but latency    2026-12-26_core_reset_layout
2026-12-27  613cb85  24    global route    -0.084        --        +0.046  --        --      antenna change                  2026-12-27_antenna_layout
2026-12-27  613cb85  32    global route    -0.075        --        +0.028  --        --      antenna change                  2026-12-27_antenna_layout
2026-12-27  613cb85  24    routed, GDS     +0.188        0         +0.041  0         0       PASS; GDS antenna check passes  2026-12-27_antenna_layout
2026-12-27  613cb85  32    route repair    --            --        --      --        0       stopped in the mop-up script    2026-12-27_antenna_layout
2026-12-27  dfaf9d7  32    routed, GDS     +0.228        0         +0.022  0         0       PASS; GDS antenna check passes  2026-12-27_antenna_layout
==========  =======  ====  ==============  ============  ========  ======  ========  ======  ==============================  ===================================
