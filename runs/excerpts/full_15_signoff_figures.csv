name,figure,value
taiyi_rpc,bench_fill_bytes_per_cycle,64
taiyi_rpc,bench_hit_bytes_per_cycle,64
taiyi_rpc,bench_hit_latency_cycles,5
taiyi_rpc,cell_area_um2,18316.5
taiyi_rpc,core_area_um2,60680.2
taiyi_rpc,die_area_um2,61771.8
taiyi_rpc,excepted_endpoints,850
taiyi_rpc,exceptions,16
taiyi_rpc,hold_slack_ns,-0.003737
taiyi_rpc,max_delays_ns,1.176
taiyi_rpc,period_ns,1.176
taiyi_rpc,power_mw,69.2226
taiyi_rpc,setup_slack_ns,-0.043644
taiyi_rpc,synth_cells,104011
taiyi_rpc,timed_endpoints,81365
taiyi_rpc,wire_length_um,1.02289e+06
