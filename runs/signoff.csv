name,figure,value
sbs,bench_req_flits_per_cycle,2.712
sbs,bench_req_latency_cycles,9
sbs,bench_rsp_flits_per_cycle,2.709
sbs,bench_rsp_latency_cycles,8
sbs,cell_area_um2,26617.3
sbs,core_area_um2,64669.9
sbs,die_area_um2,65840.9
sbs,hold_slack_ns,0.006479
sbs,period_ns,0.678
sbs,power_mw,275.314
sbs,setup_slack_ns,0.002839
sbs,synth_cells,120944
sbs,wire_length_um,1.80976e+06
