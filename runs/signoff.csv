name,figure,value
palpa_pcs,bench_divider_phase,10
palpa_pcs,bench_latency_ns,24
palpa_pcs,bench_mac_gbps,100
palpa_pcs,bench_ts_error_ps,1.807
palpa_pcs,cell_area_um2,16438.9
palpa_pcs,core_area_um2,53938.9
palpa_pcs,die_area_um2,55943.8
palpa_pcs,divider_phase_spread,0
palpa_pcs,excepted_endpoints,224
palpa_pcs,exceptions,15
palpa_pcs,hold_slack_ns,0.001153
palpa_pcs,latency_spread_ns,0
palpa_pcs,max_delays_ns,15
palpa_pcs,period_ns,1
palpa_pcs,power_mw,172.76
palpa_pcs,setup_slack_ns,0.026317
palpa_pcs,synth_cells,112421
palpa_pcs,timed_endpoints,93466
palpa_pcs,wire_length_um,838466
