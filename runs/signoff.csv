name,figure,value
sbs,bench_req_flits_per_cycle,2.712
sbs,bench_req_latency_cycles,9
sbs,bench_rsp_flits_per_cycle,2.709
sbs,bench_rsp_latency_cycles,8
sbs,cell_area_um2,26723.4
sbs,core_area_um2,64669.9
sbs,die_area_um2,65840.9
sbs,excepted_endpoints,4190
sbs,exceptions,17
sbs,hold_slack_ns,0.000856
sbs,max_delays_ns,1.678
sbs,period_ns,0.678
sbs,power_mw,275.201
sbs,setup_slack_ns,0.002928
sbs,synth_cells,120944
sbs,timed_endpoints,224953
sbs,wire_length_um,1.88094e+06
