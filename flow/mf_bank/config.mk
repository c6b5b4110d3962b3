# Layout settings of the bank partition (u_bank0 to u_bank3)

export PLATFORM    = asap7
export DESIGN_NAME = mf_bank

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline 189.0 x 99.9 um: 3500 sites by 370 rows, sized for 54% of the
# core after routing (doc/floorplan.rst). The core keeps 0.54 um from each
# edge.
export DIE_AREA            = 0 0 189.0 99.9
export CORE_AREA           = 0.54 0.54 188.46 99.36
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl
# M5 stripes every 2.7 um for each supply, of one width over logic and
# macros alike (no PDN_MACRO_M5_WIDTH): at 5.4 um the rails dropped 0.61%
# at a clock leaf buffer beside the lookup macros (runs/partition_power.rst).
export PDN_M5_PITCH        = 2.7
export PDN_M5_WIDTH        = 0.12
export PDN_M6_WIDTH        = 0.576
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
# Supply pins in 21.6 um segments, one for every four of the top's M7
# pairs (flow/scripts/pdn_pins.tcl)
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_pins.tcl
export PDN_PIN_SEGMENT     = 21.6
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Scan
export SCAN_CHAINS = 0 clk 1 clk
export SCAN_EDGE   = south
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
# than GRT_BLOCK_REACH from the edges of macros and partitions, setup within 25 ps of
# met (detailed routing has gained 20 to 45 ps on this kit) and hold met, at
# both corners. Slacks in ps. The reach covers the whole mouth of a
# 12 um window channel, where the wires of both macros' pins turn.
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
