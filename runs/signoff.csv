name,figure,value
cid_top,bench_pt_latency_cycles,2
cid_top,bench_snippet_cycles,512
cid_top,cell_area_um2,753180
cid_top,core_area_um2,4.85866e+06
cid_top,die_area_um2,4.95511e+06
cid_top,die_aspect,1.59995
cid_top,excepted_endpoints,352
cid_top,exceptions,14
cid_top,hold_slack_ns,0.03624
cid_top,max_delays_ns,12.5
cid_top,period_ns,12.5
cid_top,power_mw,118.977
cid_top,setup_slack_ns,0.300558
cid_top,synth_cells,65205
cid_top,timed_endpoints,40444
cid_top,wire_length_um,3.85925e+06
cid_top_rev1,bench_pt_latency_cycles,2
cid_top_rev1,bench_snippet_cycles,512
cid_top_rev1,cell_area_um2,753319
cid_top_rev1,core_area_um2,4.85866e+06
cid_top_rev1,die_area_um2,4.95511e+06
cid_top_rev1,die_aspect,1.59995
cid_top_rev1,excepted_endpoints,352
cid_top_rev1,exceptions,14
cid_top_rev1,hold_slack_ns,0.03628
cid_top_rev1,max_delays_ns,12.5
cid_top_rev1,period_ns,12.5
cid_top_rev1,power_mw,118.978
cid_top_rev1,setup_slack_ns,0.300556
cid_top_rev1,synth_cells,66840
cid_top_rev1,timed_endpoints,40444
cid_top_rev1,wire_length_um,3.86132e+06
