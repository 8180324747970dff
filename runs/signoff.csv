name,figure,value
rma,bench_hit_latency_cycles,7
rma,bench_mbist_cycles,12970
rma,bench_req_flits_per_cycle,1
rma,bench_rsp_flits_per_cycle,1
rma,cell_area_um2,14236.2
rma,core_area_um2,43110.4
rma,die_area_um2,45456.7
rma,excepted_endpoints,4798
rma,exceptions,17
rma,hold_slack_ns,0.005545
rma,max_delays_ns,10.889
rma,period_ns,0.889
rma,power_mw,54.7455
rma,setup_slack_ns,0.00336
rma,synth_cells,67386
rma,timed_endpoints,175368
rma,wire_length_um,1.10836e+06
