name,figure,value
mf_bank,bench_bytes_per_kcycle,4000
mf_bank,bench_droop_ready_cycles,3
mf_bank,bench_latency_max_cycles,14
mf_bank,cell_area_um2,3197.54
mf_bank,core_area_um2,18570.3
mf_bank,die_area_um2,18881.1
mf_bank,excepted_endpoints,0
mf_bank,exceptions,4
mf_bank,hold_slack_ns,0.009937
mf_bank,period_ns,1
mf_bank,power_mw,52.0581
mf_bank,setup_slack_ns,0.024705
mf_bank,synth_cells,17205
mf_bank,timed_endpoints,12892
mf_bank,wire_length_um,263890
