name,figure,value
culiacan_mf,bench_bytes_per_kcycle,4000
culiacan_mf,bench_droop_ready_cycles,3
culiacan_mf,bench_latency_max_cycles,14
culiacan_mf,cell_area_um2,2083.77
culiacan_mf,core_area_um2,132194
culiacan_mf,die_area_um2,133864
culiacan_mf,excepted_endpoints,32
culiacan_mf,exceptions,14
culiacan_mf,hold_slack_ns,0.010658
culiacan_mf,max_delays_ns,1
culiacan_mf,period_ns,1
culiacan_mf,power_mw,228.305
culiacan_mf,setup_slack_ns,0.091815
culiacan_mf,synth_cells,6291
culiacan_mf,timed_endpoints,13290
culiacan_mf,wire_length_um,324307
culiacan_mf-1100,bench_bytes_per_kcycle,4000
culiacan_mf-1100,bench_droop_ready_cycles,3
culiacan_mf-1100,bench_latency_max_cycles,14
culiacan_mf-1100,cell_area_um2,2083.77
culiacan_mf-1100,core_area_um2,132194
culiacan_mf-1100,die_area_um2,133864
culiacan_mf-1100,excepted_endpoints,32
culiacan_mf-1100,exceptions,14
culiacan_mf-1100,hold_slack_ns,0.010658
culiacan_mf-1100,max_delays_ns,0.909
culiacan_mf-1100,period_ns,0.909
culiacan_mf-1100,power_mw,240.088
culiacan_mf-1100,setup_slack_ns,0.000815
culiacan_mf-1100,synth_cells,6291
culiacan_mf-1100,timed_endpoints,13290
culiacan_mf-1100,wire_length_um,324307
culiacan_mf-eco1,bench_bytes_per_kcycle,4000
culiacan_mf-eco1,bench_droop_ready_cycles,3
culiacan_mf-eco1,bench_latency_max_cycles,14
culiacan_mf-eco1,cell_area_um2,2015.29
culiacan_mf-eco1,core_area_um2,132194
culiacan_mf-eco1,die_area_um2,133864
culiacan_mf-eco1,excepted_endpoints,32
culiacan_mf-eco1,exceptions,14
culiacan_mf-eco1,hold_slack_ns,0.006682
culiacan_mf-eco1,max_delays_ns,1
culiacan_mf-eco1,period_ns,1
culiacan_mf-eco1,power_mw,269.003
culiacan_mf-eco1,setup_slack_ns,0.053014
culiacan_mf-eco1,synth_cells,6236
culiacan_mf-eco1,timed_endpoints,13266
culiacan_mf-eco1,wire_length_um,315561
culiacan_mf-eco2,bench_bytes_per_kcycle,4000
culiacan_mf-eco2,bench_droop_ready_cycles,3
culiacan_mf-eco2,bench_latency_max_cycles,14
culiacan_mf-eco2,cell_area_um2,2077.48
culiacan_mf-eco2,core_area_um2,132194
culiacan_mf-eco2,die_area_um2,133864
culiacan_mf-eco2,excepted_endpoints,32
culiacan_mf-eco2,exceptions,14
culiacan_mf-eco2,hold_slack_ns,0.005774
culiacan_mf-eco2,max_delays_ns,1
culiacan_mf-eco2,period_ns,1
culiacan_mf-eco2,power_mw,228.918
culiacan_mf-eco2,setup_slack_ns,0.033887
culiacan_mf-eco2,synth_cells,6253
culiacan_mf-eco2,timed_endpoints,13284
culiacan_mf-eco2,wire_length_um,309771
mf_bank,bench_bytes_per_kcycle,4000
mf_bank,bench_droop_ready_cycles,3
mf_bank,bench_latency_max_cycles,14
mf_bank,cell_area_um2,3153.17
mf_bank,core_area_um2,18570.3
mf_bank,die_area_um2,18881.1
mf_bank,excepted_endpoints,0
mf_bank,exceptions,4
mf_bank,hold_slack_ns,0.008616
mf_bank,period_ns,1
mf_bank,power_mw,44.3325
mf_bank,setup_slack_ns,0.103169
mf_bank,synth_cells,17167
mf_bank,timed_endpoints,11564
mf_bank,wire_length_um,260782
mf_bank-1100,bench_bytes_per_kcycle,4000
mf_bank-1100,bench_droop_ready_cycles,3
mf_bank-1100,bench_latency_max_cycles,14
mf_bank-1100,cell_area_um2,3153.17
mf_bank-1100,core_area_um2,18570.3
mf_bank-1100,die_area_um2,18881.1
mf_bank-1100,excepted_endpoints,0
mf_bank-1100,exceptions,4
mf_bank-1100,hold_slack_ns,0.008616
mf_bank-1100,period_ns,0.909
mf_bank-1100,power_mw,46.6612
mf_bank-1100,setup_slack_ns,0.012169
mf_bank-1100,synth_cells,17167
mf_bank-1100,timed_endpoints,11564
mf_bank-1100,wire_length_um,260782
mf_seq,bench_bytes_per_kcycle,4000
mf_seq,bench_droop_ready_cycles,3
mf_seq,bench_latency_max_cycles,14
mf_seq,cell_area_um2,3957.06
mf_seq,core_area_um2,24937.9
mf_seq,die_area_um2,25303.9
mf_seq,excepted_endpoints,0
mf_seq,exceptions,4
mf_seq,hold_slack_ns,0.010736
mf_seq,period_ns,1
mf_seq,power_mw,42.3205
mf_seq,setup_slack_ns,0.097669
mf_seq,synth_cells,21941
mf_seq,timed_endpoints,18454
mf_seq,wire_length_um,372579
mf_seq-1100,bench_bytes_per_kcycle,4000
mf_seq-1100,bench_droop_ready_cycles,3
mf_seq-1100,bench_latency_max_cycles,14
mf_seq-1100,cell_area_um2,3957.06
mf_seq-1100,core_area_um2,24937.9
mf_seq-1100,die_area_um2,25303.9
mf_seq-1100,excepted_endpoints,0
mf_seq-1100,exceptions,4
mf_seq-1100,hold_slack_ns,0.010736
mf_seq-1100,period_ns,0.909
mf_seq-1100,power_mw,44.0541
mf_seq-1100,setup_slack_ns,0.006669
mf_seq-1100,synth_cells,21941
mf_seq-1100,timed_endpoints,18454
mf_seq-1100,wire_length_um,372579
