# Layout settings of the sequence partition (u_seq)

export PLATFORM    = asap7
export DESIGN_NAME = mf_seq

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline 109.998 x 230.04 um: 2037 sites by 852 rows, sized for 54% of the
# core after routing (doc/floorplan.rst). The core keeps 0.54 um from each
# edge. A taller outline of the same area put the macros further from the
# offset-history loop and missed setup at global route.
export DIE_AREA            = 0 0 109.998 230.04
export CORE_AREA           = 0.54 0.54 109.458 229.5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/seq_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl
# mf_seq keeps the narrower stripes: the wide ones took the tracks of the
# history loop's wires, missed setup at global route by 32 ps and overflowed.
# M5 stripes every 4.5 um for each supply: at 5.4 um the rails dropped
# 0.49% at a clock leaf buffer beside a macro, and at 2.7 and 3.6 um the
# global route overflowed in the channel beside the middle macros, the
# second time with the derived port budgets (runs/partition_power.rst).
export PDN_M5_PITCH        = 4.5
export PDN_M5_WIDTH        = 0.12
export PDN_M6_WIDTH        = 0.288
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
# Supply pins in 21.6 um segments, one for every four of the top's M7
# pairs (flow/scripts/pdn_pins.tcl)
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_pins.tcl
export PDN_PIN_SEGMENT     = 21.6
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Pins
# The west pins share the top's spine height of 48.06 um, centred on the
# partition, with alternate M4 and M6 tracks.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/seq_pins.tcl
export SPINE_HEIGHT         = 48.06
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

# Scan
# Three chains of about 1,372 flops, against 1,268 in each of the banks' two,
# leave the top's segments ahead of them balanced (doc/integration.rst).
export SCAN_CHAINS = 0 clk 1 clk 2 clk
export SCAN_EDGE   = west
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells for metal-only ECOs: 1.5% of the logic cells in clusters on a
# 25 um grid, with more clusters until every point of the rows lies
# within 30 um of one, each cluster moved up to 6 um to the least
# crowded free spot (flow/scripts/spares.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PERCENT         = 1.5
export SPARE_PITCH           = 25
export SPARE_REACH           = 30
export SPARE_SHIFT           = 6

# Clock tree
# The memories' clock pins stay on the clock net, and the tree builder
# balances them with the registers, which cts_post.tcl checks. A skew limit
# of 30 ps keeps every port register within the sign-off tolerance of the
# mean arrival.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SKEW_LIMIT         = 30
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(PNR_TREE_ARGS)

# Timing repair
# 10 ps of hold margin covers the difference between the block alone and
# the flat design, and between the flow's extraction and sign-off's.
export HOLD_SLACK_MARGIN = 10

# The test controls are constant in every mode, and their nets get their
# slew repaired apart, after the global route.
export TEST_CONTROL_PORTS = scan_en scan_mode

# Repair may size cells into SLVT. The final report stops the flow above the
# specification's share.
export SLVT_LIMIT_PCT = 35

# Global route
# A tenth of each layer is held back from the global router, against the
# platform's quarter, which left overflow at the mouths of the macro
# channels where the detailed router closes with free tracks.
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_SCRIPTS)/grt_pre.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.10

# The global route is judged before detailed routing: no overflow farther
# than GRT_BLOCK_REACH from the edges of macros and partitions, setup within
# 25 ps of met (detailed routing has gained 20 to 45 ps on this kit) and hold
# met, at both corners. Slacks in ps. With three scan chains the route kept
# one track over on two gcell edges 5.5 um out from the pin edge of a window
# macro, beside its corner, where its pins' wires turn. The reach is that of
# the banks (runs/scan_balance.rst).
export GRT_BLOCK_REACH = 6.5
export GRT_SETUP_FLOOR = -25
export GRT_HOLD_FLOOR  = 0

# Detailed route
# Paths left with less than 10 ps of setup slack on the extracted wires get
# SLVT cells after routing (flow/scripts/setup_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_post.tcl
export FLOW_SETUP_ECO_MARGIN = 10

# Finishing
# The kit's memories have no layout.
export GDS_ALLOW_EMPTY = fake.*
