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

# Floorplan
# Outline 100.008 x 230.04 um: 1852 sites by 852 rows. The core keeps
# 0.54 um from each edge.
export DIE_AREA            = 0 0 100.008 230.04
export CORE_AREA           = 0.54 0.54 99.468 229.5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/seq_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/seq_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Scan
export SCAN_CHAINS = 0 clk 1 clk
export SCAN_EDGE   = west
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
