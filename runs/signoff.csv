name,figure,value
rma,bench_hit_latency_cycles,7
rma,bench_mbist_cycles,12970
rma,bench_req_flits_per_cycle,1
rma,bench_rsp_flits_per_cycle,1
rma,cell_area_um2,13626
rma,core_area_um2,43295.5
rma,die_area_um2,45641.8
rma,excepted_endpoints,4822
rma,exceptions,17
rma,hold_slack_ns,-0.08424
rma,max_delays_ns,10.889
rma,period_ns,0.889
rma,power_mw,50.6635
rma,setup_slack_ns,-0.111128
rma,synth_cells,67386
rma,timed_endpoints,166332
rma,wire_length_um,1.10702e+06
