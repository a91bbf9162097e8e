name,figure,value
cid_top,bench_pt_latency_cycles,2
cid_top,bench_snippet_cycles,512
cid_top,cell_area_um2,745792
cid_top,core_area_um2,4.72323e+06
cid_top,die_area_um2,4.81833e+06
cid_top,die_aspect,1.59999
cid_top,excepted_endpoints,352
cid_top,exceptions,14
cid_top,hold_slack_ns,0.04096
cid_top,max_delays_ns,12.5
cid_top,period_ns,12.5
cid_top,power_mw,86.2103
cid_top,setup_slack_ns,0.188255
cid_top,synth_cells,56089
cid_top,timed_endpoints,40576
cid_top,wire_length_um,3.7674e+06
cid_top_l32,bench_pt_latency_cycles,2
cid_top_l32,bench_snippet_cycles,512
cid_top_l32,cell_area_um2,807204
cid_top_l32,core_area_um2,4.79806e+06
cid_top_l32,die_area_um2,4.8939e+06
cid_top_l32,die_aspect,1.59991
cid_top_l32,excepted_endpoints,352
cid_top_l32,exceptions,14
cid_top_l32,hold_slack_ns,0.021595
cid_top_l32,max_delays_ns,12.5
cid_top_l32,period_ns,12.5
cid_top_l32,power_mw,92.2149
cid_top_l32,setup_slack_ns,0.227891
cid_top_l32,synth_cells,59548
cid_top_l32,timed_endpoints,44352
cid_top_l32,wire_length_um,4.16212e+06
