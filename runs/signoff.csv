name,figure,value
taiyi_rpc,bench_fill_bytes_per_cycle,64
taiyi_rpc,bench_hit_bytes_per_cycle,64
taiyi_rpc,bench_hit_latency_cycles,5
taiyi_rpc,cell_area_um2,17840.6
taiyi_rpc,core_area_um2,60680.2
taiyi_rpc,die_area_um2,61771.8
taiyi_rpc,excepted_endpoints,848
taiyi_rpc,exceptions,16
taiyi_rpc,hold_slack_ns,0.005907
taiyi_rpc,max_delays_ns,1.176
taiyi_rpc,period_ns,1.176
taiyi_rpc,power_mw,68.9124
taiyi_rpc,setup_slack_ns,0.010049
taiyi_rpc,synth_cells,102352
taiyi_rpc,timed_endpoints,81256
taiyi_rpc,wire_length_um,931805
