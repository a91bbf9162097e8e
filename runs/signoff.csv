name,figure,value
cid_top,bench_pt_latency_cycles,2
cid_top,bench_snippet_cycles,512
cid_top,cell_area_um2,767421
cid_top,core_area_um2,4.85866e+06
cid_top,die_area_um2,4.95511e+06
cid_top,die_aspect,1.59995
cid_top,excepted_endpoints,352
cid_top,exceptions,14
cid_top,hold_slack_ns,0.029613
cid_top,max_delays_ns,12.5
cid_top,period_ns,12.5
cid_top,power_mw,119.4
cid_top,setup_slack_ns,0.317469
cid_top,synth_cells,68321
cid_top,timed_endpoints,40444
cid_top,wire_length_um,4.01711e+06
