name,figure,value
rma,bench_hit_latency_cycles,7
rma,bench_mbist_cycles,12970
rma,bench_req_flits_per_cycle,1
rma,bench_rsp_flits_per_cycle,1
rma,cell_area_um2,14186.3
rma,core_area_um2,43110.4
rma,die_area_um2,45456.7
rma,excepted_endpoints,4798
rma,exceptions,17
rma,hold_slack_ns,0.000771
rma,max_delays_ns,10.889
rma,period_ns,0.889
rma,power_mw,54.6786
rma,setup_slack_ns,0.020516
rma,synth_cells,67746
rma,timed_endpoints,175592
rma,wire_length_um,1.08779e+06
