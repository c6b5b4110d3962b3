run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
bank_halo_default,mf_bank,place,0.000,0.000,-,-,-,2956.8,21912,53ccdeb,worst slack +0.075; macro halos of 10 um kept cells out of the channels; flow from the working tree
bank_channel_blockages,mf_bank,place,0.000,0.000,-,-,-,2950.5,21988,53ccdeb,worst slack +0.085; soft blockages over the channels only; flow from the working tree
bank_scan_false_path,mf_bank,place,0.000,0.000,-,-,-,2956.8,21912,53ccdeb,failed: 2 unconstrained SI endpoints after stitching; SDC since times the scan ports
bank_place,mf_bank,place,0.000,0.000,-,-,-,2948.1,21854,c1e2164,worst slack +0.025; 57.6% utilization; 30 s and 0.77 GB; flow from the working tree
seq_place,mf_seq,place,0.000,0.000,-,-,-,3752.0,27027,c1e2164,worst slack +0.083; 57.8% utilization; flow from the working tree
top_pdn_stacked,culiacan_mf,floorplan,-,-,-,-,-,-,-,c1e2164,failed: PDN-0179 with M6 joined to M8 by stacked vias alone
top_place_first,culiacan_mf,place,-0.123,-0.692,-,-,-,1514.3,14456,c1e2164,partitions as placement abstracts; m_seq_ready paths; estimate
top_place,culiacan_mf,place,-0.062,-0.307,-,-,-,1511.3,14386,c1e2164,partitions as placement abstracts; m_seq_ready paths; estimate; flow from the working tree
top_place_counter,culiacan_mf,place,-0.059,-0.059,-,-,-,1519.6,14560,537c3b2,block counter input registered at the east port and beside the counter; worst path a flop-to-flop wire of about 300 um before timing repair; estimate
bank_macros_row_grid,mf_bank,grt,-,-,-,-,-,-,-,b7e365d,failed: DRT-0073; 420 hash-macro pins off the M4 tracks; flow from the working tree
bank_macros_placer_snap,mf_bank,place,-,-,-,-,-,-,-,b7e365d,failed: floorplan check; the macro placer put the hash macros on tracks but off the row grid; flow from the working tree
seq_macros_pin_edge,mf_seq,grt,-,-,-,-,-,-,-,b7e365d,failed: DRT-0073; 1042 pins of copy 2 with a track on their edge only; flow from the working tree
bank_macros_abutted,mf_bank,route,-,-,-,-,182,-,-,b7e365d,macros on tracks; hash and window macros 14 nm apart; 182 check_drc markers; flow from the working tree
bank_macros_gap4,mf_bank,route,-,-,-,0,511,-,-,b7e365d,gap of 4 sites; pins of gen_way[0] hemmed in; flow from the working tree
bank_memory_clock_leaf,mf_bank,cts,-,-,-0.114,-,-,-,-,b7e365d,memory clock pins joined to the nearest register leaf; 194 ps late; 3908 hold buffers; flow from the working tree
seq_memory_clock_buffer,mf_seq,final,0.000,0.000,0.010,0,0,4046.6,28186,b7e365d,own leaf buffer per memory; memory clocks 150 ps after the registers; flow from the working tree
bank_grt_quarter,mf_bank,grt,-,-,-,28,-,-,-,b7e365d,platform's layer adjustment; stopped before detailed routing; flow from the working tree
top_views_first,culiacan_mf,grt,-,-,-,1655,-,-,-,b7e365d,failed: GRT-0116; m_seq port buffers in the south margin; flow from the working tree
top_east_column,culiacan_mf,grt,-,-,-,2,-,-,-,b7e365d,u_seq pins below the spine in a 5.8 um channel; 1 edge short of tracks; flow from the working tree
top_grid_to_edge,culiacan_mf,route,-,-,-,2,62,-,-,b7e365d,top M6 stripes up to u_seq's edge; extraction refused the shorts; flow from the working tree
top_hold_margin_10,culiacan_mf,final,0.000,0.000,-0.001,1,0,1999.1,17072,b7e365d,worst setup slack +0.073; clk to axil_clk hold -0.6 ps; flow from the working tree
top_hold_margin_30,culiacan_mf,final,0.000,0.000,0.011,1,0,2135.5,18672,b7e365d,worst setup slack +0.080; 3180 hold buffers; flow from the working tree
bank_route,mf_bank,final,0.000,0.000,0.008,1,0,3202.1,22849,b7e365d,worst setup slack +0.055; overflow near a macro; 59.4% utilization; 66 s and 1.0 GB; flow from the working tree
seq_route,mf_seq,final,0.000,0.000,0.012,0,0,4026.2,27679,b7e365d,worst setup slack +0.015; 59.3% utilization; 44 s and 1.1 GB; flow from the working tree
top_route,culiacan_mf,final,0.000,0.000,0.008,0,0,2121.9,17862,b7e365d,worst setup slack +0.060; partitions as routed views; estimate; 56 s and 1.4 GB; flow from the working tree
bank_resize,mf_bank,final,0.000,0.000,0.009,6,0,3232.9,23021,a263a4d,outline 189.0 x 99.9 um; 54.3% utilization; grid stripes 0.216/0.576 um; sign-off fails ir (VDD 0.614%) and record only
seq_resize_tall,mf_seq,grt,-0.036,-,-,4,-,-,-,a263a4d,failed: outline 102.0 x 246.24 um with wide stripes; setup -36 ps and 4 tracks over at global route
seq_resize_wide_stripes,mf_seq,grt,-0.032,-,-,2,-,-,-,a263a4d,failed: outline 110.0 x 230.04 um with wide stripes; setup -32 ps and 2 tracks over
seq_resize,mf_seq,final,0.000,0.000,0.012,1,0,4039.4,28054,a263a4d,outline 110.0 x 230.04 um; 53.9% utilization; first pass's stripes; sign-off fails ir (VSS 0.487%) and record only
top_resize,culiacan_mf,grt,-0.038,-,-0.270,-,-,-,-,c538dfa,failed at the global-route gate: die 515.4 x 259.7 um with the frozen partitions; setup -37.6 ps into u_seq/m_seq_ready and hold -270 ps on a scan-in path from a clk flop into an sns_clk flop of the sensor interface
signoff_bank,mf_bank,signoff,0.033,0.000,0.0095,-,0,3232.9,23021,a263a4d,whole sign-off run at the frozen outline: 26 passed; fails ir (VDD 0.614%) and record
signoff_seq,mf_seq,signoff,0.071,0.000,0.0113,-,0,4039.4,28054,a263a4d,whole sign-off run at the frozen outline: 26 passed; fails ir (VSS 0.487%) and record
signoff_top_first,culiacan_mf,signoff,0.071,0.000,0.0080,0,0,2121.9,17862,3bff496,whole sign-off run on the first outlines: 25 passed, IR 1.13%; fails structure, crossings, lvs (one short), levels, record
flat_func_slow,culiacan_mf,flat,0.015,0.000,0.022,-,-,-,-,-,flat timing of the routed top and partitions at SS; port budget figures in runs/port_budgets.rst
flat_func_fast,culiacan_mf,flat,0.281,0.000,0.007,-,-,-,-,-,flat timing of the routed top and partitions at FF; port budget figures in runs/port_budgets.rst
flat_shift_slow,culiacan_mf,flat,0.811,0.000,0.025,-,-,-,-,-,flat timing of the routed top and partitions at SS; no shift budgets derived
flat_shift_fast,culiacan_mf,flat,0.910,0.000,0.007,-,-,-,-,-,flat timing of the routed top and partitions at FF; no shift budgets derived
ir_segments_scratch,culiacan_mf,ir,-,-,-,-,-,-,-,6f3a644,scratch drop solve of the 754abe9 layout with segmented partition pins: VDD 1.61% to 1.19%, VSS 1.39% to 0.96% (runs/top_power.rst)
closing_173247c,mf_bank,signoff,0.006,0.000,0.0098,0,0,3171.4,22986,173247c,make signoff in a clean checkout: SIGNOFF PASS 27 checks (lock not applicable: no lock folder beside the checkout)
closing_173247c,mf_seq,signoff,0.012,0.000,0.0082,0,0,4025.1,27766,173247c,make signoff in a clean checkout: SIGNOFF PASS 28 checks
closing_173247c,culiacan_mf,signoff,0.0555,0.000,0.0075,0,0,1993.7,16916,173247c,make signoff in a clean checkout: 29 passed; ir failed only on the stale pending row (VDD 1.19% VSS 0.96% VDD_SNS 0.10%); own skew found no parasitics and stopped the own checks
repeat_173247c,all,build,-,-,-,0,-,-,-,173247c,second clean build: final DEF netlist GDS and SPEF of every level identical to closing_173247c (runs/repeatability.rst)
budget760_63be902,mf_bank,signoff,-0.004,-0.004,0.0110,0,-,-,-,63be902,bank laid out against a 760 ps res_ budget: setup at SS missed by 4.1 ps on ww_slot to ww_en_q (a 53 ps hold buffer on the path); budget back to 670 (runs/port_budgets.rst); run stopped after the bank
closing_ac4c62b,mf_bank,signoff,0.006,0.000,0.0098,0,0,3171.4,22986,ac4c62b,make signoff in a clean checkout (58 min 54 s for every level and the own checks): SIGNOFF PASS 28 checks
closing_ac4c62b,mf_seq,signoff,0.012,0.000,0.0082,0,0,4025.1,27766,ac4c62b,make signoff in a clean checkout: SIGNOFF PASS 28 checks
closing_ac4c62b,culiacan_mf,signoff,0.0555,0.000,0.0075,0,0,1993.7,16916,ac4c62b,make signoff in a clean checkout: SIGNOFF PASS 30 checks; drop VDD 1.19% VSS 0.96% VDD_SNS 0.10%; every own check passed
closing_ac4c62b,culiacan_mf,flat,0.0533,0.000,0.0075,-,-,-,-,ac4c62b,own flat timing of both levels in the closing run: func SS/FF, shift SS +791.5 ps / FF hold +7.5 ps
release_ac4c62b,mf_bank,release,0.006,0.000,0.0098,0,0,3171.4,22986,ac4c62b,signoff --release: SIGNOFF PASS 29 checks (record within 2%)
release_ac4c62b,mf_seq,release,0.012,0.000,0.0082,0,0,4025.1,27766,ac4c62b,signoff --release: SIGNOFF PASS 29 checks
release_ac4c62b,culiacan_mf,release,0.0555,0.000,0.0075,0,0,1993.7,16916,ac4c62b,signoff --release: SIGNOFF PASS 31 checks; make handoff: every view built and checked
eco1_first,culiacan_mf-eco1,signoff,0.053,0.000,0.0067,-,0,2015.3,17063,d97baac,first whole run of the ECO top: 32 passed; record failed with no row yet; 317 cells added 170 removed 0 moved; same layout as the release 1.1 run
release11_5209348,mf_bank,signoff,0.006,0.000,0.0098,0,0,3171.4,22986,5209348,make signoff --record in a clean checkout: SIGNOFF PASS 27 checks (lock run apart: pass)
release11_5209348,mf_seq,signoff,0.012,0.000,0.0082,0,0,4025.1,27766,5209348,SIGNOFF PASS 27 checks (lock run apart: pass)
release11_5209348,culiacan_mf,signoff,0.0555,0.000,0.0075,0,0,1993.7,16916,5209348,release 1.0 top rebuilt byte for byte: SIGNOFF PASS 30 checks
release11_5209348,culiacan_mf-eco1,signoff,0.053,0.000,0.0067,0,0,2015.3,17063,5209348,ECO top: SIGNOFF PASS 32 checks; frozen 0 changes; 709 nets routed again; own checks pass
release11_5209348,culiacan_mf-eco1,release,0.053,0.000,0.0067,0,0,2015.3,17063,5209348,signoff --release: SIGNOFF PASS 33 checks (record 18 of 18 within 2%); make handoff from the ECO top: every view built and checked; 2 waivers at s_axil_arvalid
merge_skips,culiacan_mf,synth,-,-,-,-,-,1521.0,6236,5e324f4,merged RTL: netlist equal byte for byte to the release 1.1 patched synthesis; equivalence proved against it (exit 0)
spares_base_1305545,mf_bank,final,0.000,0.000,0.010,4,0,3171.4,22986,1305545,base of the spare cells at 4 threads: repeats release 1.1 (22986 cells); utilization 54.0% (own layout check); overflow is the global route's at block edges
spares_438c254,mf_bank,final,0.000,0.000,0.010,2,0,3168.8,22792,438c254,312 spares and 72 ties in 24 clusters (1.57%; reach 16.4 um); utilization 53.9%; signoff --only size structure equiv rtl crossings placement grid routing lvs constrained: 10 passed
spares_438c254,mf_bank,equiv,-,-,-,-,-,-,-,438c254,make equiv-mf_bank on the placed netlist with the spares: equivalent (placement run again at 8 flow threads by the rule)
spares_438c254,mf_seq,grt,0.000,0.000,0.012,5,-,-,-,438c254,390 spares and 78 ties in 26 clusters (1.59%; reach 18.6 um); global route check failed: 1 track of overflow at (39.33 135.09) away from block edges
scan_seq_grt,mf_seq,grt,-0.003,-,0.011,2,-,-,-,3b9bef7,failed at the global-route gate: three scan chains; one track over on two gcell edges 5.5 um from a window macro's pin edge (reach 5.0 um); flow from the working tree
scan_balance,mf_seq,final,0.000,0.000,0.008,2,0,4063.4,28327,3b9bef7,three chains of 1372; worst setup slack +0.016; 54.0% utilization; 3543 hold buffers; reach 6.5 um; flow from the working tree
scan_balance,mf_bank,final,0.000,0.000,0.010,4,0,3171.4,22986,3b9bef7,unchanged: chains 1267 and 1268; worst setup slack +0.006; flow from the working tree
scan_top_grt,culiacan_mf,grt,0.000,-,0.011,2,-,-,-,3b9bef7,failed at the global-route gate: scan segments; one track over 5.9 um from the corner of u_bank3 at the channel mouth (reach 5.0 um); flow from the working tree
scan_balance,culiacan_mf,final,0.000,0.000,0.002,2,0,2036.5,17262,3b9bef7,segments of 179 to 181 and 75 flops; chains of 1447 and 1448; worst setup slack +0.077 func; shift hold +0.002 at FF; reach 6.5 um; flow from the working tree
scan_balance_seq,mf_seq,signoff,0.033,0.000,0.0076,-,-,-,-,3b9bef7,signoff --only slack design: pass 36 and 14 items; shift hold +0.0076 ns at FF
scan_balance_top,culiacan_mf,signoff,0.075,0.000,0.0086,-,-,-,-,3b9bef7,signoff --only slack on the partitions' views: pass 42 items; shift hold +0.0086 ns at FF (scan_in[7] into the head of chain 7); boundary scan paths +84 ps or more
scan_balance_top_equiv,culiacan_mf,signoff,-,-,-,-,-,-,-,3b9bef7,signoff --only equiv: failed on 11 rewired partition scan inputs; with them held at 0 under [[inserted]]: equiv rtl structure crossings pass
power_sram_gates,mf_bank,final,0.000,0.000,0.011,0,0,-,22739,38cc6cd,memory clock gates at 4 threads: power_mw 51.894 to 44.486; setup +13 ps
power_recovery_cts,mf_bank,final,0.000,0.000,0.010,0,0,-,22938,db60bff,power recovery after the tree's repair at 4 threads: power_mw 51.822 (from 51.894); not adopted
hold_budgets_40,mf_bank,final,0.000,0.000,0.010,0,0,-,21477,21fc7f6,hold budgets at 3 threads: 1606 hold buffers (from 3066)
hold_budgets_40,mf_seq,final,0.000,0.000,0.011,0,0,-,26271,21fc7f6,hold budgets at 3 threads: 1386 hold buffers (from 2959)
hold_budgets_40,culiacan_mf,grt,-,-,-,1,-,-,-,21fc7f6,bank ww_/la_ at 40 ps: top global route overflow of 1 at (209.8 112.3); check stopped
integration_r20,mf_bank,final,0.000,0.000,0.010,0,0,-,22337,3e6d26c,memory gates, hold budgets (bank 20 ps), spares, 2 chains: power_mw 44.244; 2081 hold buffers
integration_r20,mf_seq,final,0.000,0.000,0.011,0,0,-,26445,3e6d26c,memory gates, hold budgets, spares, 3 chains: power_mw 51.017; 1299 hold buffers
integration_r20_pitch42,culiacan_mf,grt,-0.065,-,0.033,0,-,-,-,3e6d26c,top with register gates and a 42 um spare grid: setup -64.7 ps at SS on s_axis_tlast to u_ingress.flush_block; check stopped
integration_v2,culiacan_mf,final,0.000,0.000,0.008,0,0,-,18111,3e6d26c,42 um spare grid without the register gates: own cells 7.76 mW (power_mw 8.96 with the sensor)
integration_v1,culiacan_mf,final,0.000,0.000,0.011,0,0,-,18210,3e6d26c,register gates and a 25 um spare grid: setup +87 ps; own cells 7.50 mW (power_mw 8.70 with the sensor)
power_recovery_grt,culiacan_mf,final,0.000,0.000,-0.014,0,0,-,18344,3e6d26c,power recovery on the top's global route: shift hold -14 ps at FF; not adopted
clean_39615e8_top,culiacan_mf,final,0.000,0.000,-0.003,0,0,-,18520,39615e8,raised partition budgets and the port hold margin; hold -2.6 ps at SS from u_status into the AXI4-Lite read data; run stopped
crossing_uncertainty_45,culiacan_mf,final,0.000,0.000,0.009,0,0,-,18921,39615e8,clk to axil_clk hold uncertainty 45 ps; hold +31 ps at SS and +9 ps at FF; setup +37 ps at SS
crossing_uncertainty_65,culiacan_mf,final,0.000,0.000,0.010,0,0,-,18686,39615e8,clk to axil_clk hold uncertainty 65 ps; hold +33 ps at SS and +10 ps at FF; setup +46 ps at SS; flat shift FF hold +10.5 ps; adopted in b0ed883
budgets_d3474e8_seq,mf_seq,grt,-0.007,-,0.012,1,-,-,-,d3474e8,m_seq_ inputs at -40 ps minimum and la_ 750 ps in shift; global route overflow of 1 track away from block edges; run stopped
read_reuse_seq,mf_seq,final,0.000,0.000,0.011,0,0,-,-,982b424,read reuse in the window copies with b0ed883 budgets (la_ shift 750): power_mw 42.172 (goal 49.64); scratch build at 8 threads
read_reuse_min40_seq,mf_seq,grt,-0.036,-,0.011,0,-,-,-,982b424,m_seq_ inputs at -40 ps minimum: two hold buffers behind m_seq_ready; setup -36.1 ps at SS into u_output.credits[0]; check stopped
delay_stage_top,culiacan_mf,final,0.000,0.000,0.010,0,0,-,-,982b424,one buffer in front of u_seq/m_seq_ready: m_seq_ready agreed (27.2 ps FF / 590.8 ps SS) but bank res_ 673.3/670 and mf_seq la_ 722.8/720 and ww_ 713.5/690 did not
whole_bus_770_seq,mf_seq,grt,-0.080,-,0.035,1,-,-,-,982b424,ww_* 770 and la_* 780 ps in func: setup -79.8 ps at u_line_gate enable from ww_slot and -70.8 at u_lookahead_gate; overflow of 1 track; check stopped
pin_budgets_top,culiacan_mf,final,0.000,0.000,0.012,0,0,-,-,982b424,data bits 770/780 ps and a 42 um top spare grid: budget table failed on bank ww_ hold (13.1/20 ps) and m_seq_ready (623.1/620) and mf_seq scan_out shift (2528.5/2400)
budget_views_top,culiacan_mf,final,0.000,0.000,0.006,0,0,-,-,218d72f,top reads budget views; m_seq_ 660 ps: every budget group agreed (least margin 7.7 ps); flat func SS setup +18.7 ps and FF hold +6.3 ps
eco2_first_route,culiacan_mf-eco2,final,0.000,0.000,-0.008,0,0,2077.5,17714,3f45d6d,metal-only ECO in 15 spares of clusters 14/17/18: routed with every other wire held; FF hold -8.4 ps into wrap_clear from s_axil_wdata[3] and +2.7 ps into sticky_clear
eco2_hold_buffers,culiacan_mf-eco2,final,0.000,0.000,0.006,0,0,2077.5,17714,1def2d9,spare BUFx2 before sticky_clear and BUFx2+XOR2 before wrap_clear: 18 spares; sign-off 32 of 33 passed (record had no row yet); setup +33.9 ps SS; 40 nets rerouted; 0 cells added/removed/moved/resized
merge_wrap,culiacan_mf,synth,-,-,-,-,-,1529.1,6293,2349577,merged RTL with skips_wrapped at GRADE 1100 (909 ps): 1755 registers as in the 2.1 patched synthesis; estimate +4 ps; equivalence with the RTL passed (exit 0)
axil_routed_balance,culiacan_mf,final,0.000,0.000,0.007,0,0,2082.3,17729,3d6720b,GRADE=1000 from the tree on the release 2.0 placement: axil_clk balanced on the extracted wires (2 of 16 delay buffers off) and 8 ps crossing hold uncertainty; axil_clk lag 6 ps SS and -25 ps FF; clk to axil_clk hold +24.6 ps SS and +23.1 ps FF
axil_routed_balance_1100,culiacan_mf,final,-0.020,-0.027,0.011,2,0,2074.0,17677,3d6720b,GRADE=1100 on the same 1000 ps placement and release 2.0 views as a check of the step only (its global route check failed on -64 ps setup and 1 track of overflow and was passed over); 2 buffers off; axil_clk lag 6 ps SS and -24 ps FF; clk to axil_clk hold +43.6 ps SS and +32.2 ps FF
g1100_before,culiacan_mf,flat,-0.067,-2.130,-,-,-,-,-,c15f1ea,release 2.0 layouts of the 54e49f5 clean run timed at 909 ps (own-flat-func-slow OWN_GRADE=1100): 98 endpoints; bank FIFO pointer to fetch offset -67.2; SKIPS counter -38.6; candidate compare -35.2; seq loop to window gates -35.0; s_axis_tvalid to ingress gates -23.7
g1100_bank_a1,mf_bank,final,0.000,0.000,0.005,5,0,3153.2,22144,a579c66,first 909 ps layout: budgets port by port and SLVT in synthesis; global route +10 ps; routed +16 ps setup; 3.4% SLVT; sign-off of mf_bank-1100 passed slack (+12.2/+8.6 ps)
g1100_seq_a1,mf_seq,grt,-0.028,-,0.031,0,-,-,-,a579c66,first 909 ps layout stopped at the global route check: m_seq_ready to the output stage clock gate -27.9 ps with a 630 ps budget
g1100_seq_a1b,mf_seq,grt,-0.029,-,0.030,1,-,-,-,e698f68,m_seq_ready 610 ps: the gate still -28.6 ps on the new netlist
g1100_seq_a1c,mf_seq,final,-0.006,-0.006,0.011,0,0,-,26767,3c25cb2,m_seq_ready 580 ps: global route -19 ps; routed -5.5 ps at res2_offset[11] through a BUFx2 input buffer
g1100_seq_a2,mf_seq,final,-0.008,-0.008,0.011,1,0,-,27006,5492c3a,setup repaired 15 ps beyond met: same path -8.2 ps; margin not kept
g1100_seq_a3,mf_seq,final,0.000,0.000,0.011,2,0,3957.1,26767,239f39e,setup ECO after routing: 2 cells to SLVT, -7.8 to +8.7 ps on its extraction; +11 ps in the final report
g1100_top_a1,culiacan_mf,grt,-0.146,-,0.028,0,-,-,-,98f8816,first 909 ps top (after the clock gate check and spare reach fixes): ingress clock gates from s_axis_tvalid -146 ps at global route; stopped at the -25 ps floor
g1100_top_a1b,culiacan_mf,final,-0.072,-1.037,0.010,0,0,2080.3,17715,239f39e,the same top routed past the floor: setup ECO reached +1.4 ps with 88 cells but hold 1.1 ps and undid the round; with the hold guard and the gates 43 cells to +1.4 ps (run on the routed database)
g1100_top_a2,culiacan_mf,final,0.000,0.000,0.011,0,0,2086.1,17815,cab4dd1,top on the final partitions: global route -106 ps; ECO 6 cells -33.3 to +8.7 ps; final +9 ps setup; timing-only sign-off of culiacan_mf-1100 passed (+7.4/+10.2 ps); flat func SS +12.5 ps at 909 ps
clean30_partitions,mf_bank,final,0.000,0.000,0.009,5,0,3153.2,22144,18a4895,release 3.0 clean run: SIGNOFF PASS mf_bank (setup +103.2 ps) and mf_bank-1100 (+12.2 ps) hold +8.6 ps; --release 29 passed at both grades
clean30_partitions,mf_seq,final,0.000,0.000,0.011,1,0,3957.1,26767,18a4895,release 3.0 clean run: SIGNOFF PASS mf_seq (+97.7 ps) and mf_seq-1100 (+6.7 ps) hold +10.7 ps; setup ECO 1 cell; --release 29 passed at both grades
clean30_top_first,culiacan_mf,final,0.000,0.000,0.008,0,0,-,17630,18a4895,clean run's top: +21 ps in the flow at 909 ps; sign-off failed electrical port_buffers (s_axis_tvalid drove logic from the pin) at both grades; run stopped
top30_tie_buffers,culiacan_mf,final,0.000,0.000,0.012,0,0,-,-,156f4b1,top laid out again with every port buffered: 10 tied-off outputs got buffers whose nets had no parasitics at sign-off (parasitics failed at both grades); run stopped
top30_final,culiacan_mf,final,0.000,0.000,0.013,0,0,2052.6,17399,990832d,release 3.0 top on the clean run's partitions: SIGNOFF PASS culiacan_mf (+99.6/+12.8 ps) and culiacan_mf-1100 (+8.6/+12.8 ps), 31 checks each; setup ECO 1 cell; power 228.30/240.08 mW at d436676
top31_rtl,culiacan_mf,final,-0.036,-0.249,0.026,0,0,-,-,c24cafb,release 3.1 RTL on the release 3.0 flow: -99.1 ps before the setup ECO and -36.5 after it on the ingress paths from s_axis_tlast and s_axis_tvalid; port budget table failed m_seq_ready 586.8/580 and res hold 66.5/70
seq31_mready_hold,mf_seq,grt,-0.170,-,-,1,-,-,-,c24cafb,m_seq_ready hold budget -50 ps: mf_seq put eight hold buffers on the pin's paths and missed setup by 170.3 ps at its global route; reverted
top31_region,culiacan_mf,grt,-0.617,-,-,0,-,-,-,c24cafb,ingress registers in an inclusive placement region within 100 um of the west edge: window-write nets to u_bank0 detoured to the west edge and back; reverted
top31_late_view,culiacan_mf,grt,-0.185,-,-,0,-,-,-,c24cafb,ingress registers clocked 42.9 ps late and the bank results' view raised 15 ps: m_seq_valid passed a gate in the spine and back after the repair at the tree; reverted
top31_late,culiacan_mf,final,-0.016,-,0.019,0,0,-,-,c24cafb,ingress registers clocked 42.9 ps late, port hold margin off m_seq_ready: hold repair put up to five hold buffers on the paths from the pins; reverted
top31_port_gate,culiacan_mf,grt,-0.239,-,-,0,-,-,-,c24cafb,m_seq_valid's gate moved beside its port buffer: the synchronizer net became a chain of seven BUFx2 (530 ps); reverted
top31_margin_off,culiacan_mf,final,-0.001,-,0.009,0,0,-,-,c24cafb,port hold margin off m_seq_ready s_axis_tvalid s_axis_tlast: GRT -66.0 ps; setup ECO to +3.0 ps on its own extraction
top31_hold5,culiacan_mf,grt,-0.161,-,-,0,-,-,-,c24cafb,the same with the flow's hold margin at 5 ps: stopped at the global route
top31_derate,culiacan_mf,final,-0.008,-,0.009,0,0,-,-,c24cafb,the same with an early cell derate of 0.85 on the banks for hold repair and the ECO to 20 ps: bank results' hold margin 13.8 ps but setup -8.0 ps; left out
top31_release,culiacan_mf,final,-0.001,-,0.009,0,0,-,-,a10d1f9,port hold margin off three inputs and the ECO to 20 ps with end registers: flow -0.7 ps at 909 ps, sign-off slack check +0.8 / +10.7 ps; every port budget group agrees at 1.1 GHz on the flow's extraction, m_seq_valid by 0.3 ps
clean31,culiacan_mf,final,0.000,0.000,0.011,0,0,2083.8,17709,a10d1f9,release 3.1 clean run: SIGNOFF PASS every level at both grades (top +91.8/+0.8 ps setup, +10.7 ps hold); own port budget table fails m_seq_valid 695.2 ps against 690 ps on the sign-off extraction at both grades
