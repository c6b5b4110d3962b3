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
bank_macros_abutted,mf_bank,route,-,-,-,-,182,-,-,b7e365d,macros on tracks; hash and window macros 14 nm apart; 182 check_drc markers; flow from the working tree
bank_macros_gap4,mf_bank,route,-,-,-,0,511,-,-,b7e365d,gap of 4 sites; pins of gen_way[0] hemmed in; flow from the working tree
bank_memory_clock_leaf,mf_bank,cts,-,-,-0.114,-,-,-,-,b7e365d,memory clock pins joined to the nearest register leaf; 194 ps late; 3908 hold buffers; flow from the working tree
seq_memory_clock_buffer,mf_seq,final,0.000,0.000,0.010,0,0,4046.6,28186,b7e365d,own leaf buffer per memory; memory clocks 150 ps after the registers; flow from the working tree
bank_grt_quarter,mf_bank,grt,-,-,-,28,-,-,-,b7e365d,platform's layer adjustment; stopped before detailed routing; flow from the working tree
top_views_first,culiacan_mf,grt,-,-,-,1655,-,-,-,b7e365d,failed: GRT-0116; m_seq port buffers in the south margin; flow from the working tree
top_east_column,culiacan_mf,grt,-,-,-,2,-,-,-,b7e365d,u_seq pins below the spine in a 5.8 um channel; 1 edge short of tracks; flow from the working tree
top_grid_to_edge,culiacan_mf,route,-,-,-,2,62,-,-,b7e365d,top M6 stripes up to u_seq's edge; RCX-0577; flow from the working tree
top_hold_margin_10,culiacan_mf,final,0.000,0.000,-0.001,1,0,1999.1,17072,b7e365d,worst setup slack +0.073; clk to axil_clk hold -0.6 ps; flow from the working tree
top_hold_margin_30,culiacan_mf,final,0.000,0.000,0.011,1,0,2135.5,18672,b7e365d,worst setup slack +0.080; 3180 hold buffers; flow from the working tree
bank_route,mf_bank,final,0.000,0.000,0.006,0,0,3194.2,22529,b7e365d,worst setup slack +0.022; 59.4% utilization; 54 s and 0.98 GB; flow from the working tree
seq_route,mf_seq,final,0.000,0.000,0.010,1,0,4036.5,27629,b7e365d,worst setup slack +0.026; overflow at a macro edge; 59.4% utilization; 53 s and 1.12 GB; flow from the working tree
top_route,culiacan_mf,final,0.000,0.000,0.009,1,0,2046.7,17435,b7e365d,worst setup slack +0.067; partitions as routed views; estimate; 56 s and 1.28 GB; flow from the working tree
