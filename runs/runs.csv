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
