# Layout settings of the top level, with the partitions as abstracts

export PLATFORM    = asap7
export DESIGN_NAME = culiacan_mf

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(FLOW_VIEWS)/mf_bank/abstract/mf_bank.lef \
                         $(FLOW_VIEWS)/mf_seq/abstract/mf_seq.lef \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor.lef
export ADDITIONAL_LIBS = $(FLOW_VIEWS)/mf_bank/abstract/mf_bank_slow.lib \
                         $(FLOW_VIEWS)/mf_seq/abstract/mf_seq_slow.lib \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor_ss.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(FLOW_VIEWS)/mf_bank/abstract/mf_bank_fast.lib \
                         $(FLOW_VIEWS)/mf_seq/abstract/mf_seq_fast.lib \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor_ff.lib

# Floorplan
# Die 490.05 x 250.02 um: 9075 sites by 926 rows. Rows keep 4 um from every
# block, which is the sensor's keep-out and leaves room for the top's wires
# to turn into the partitions' pins.
export DIE_AREA            = 0 0 490.05 250.02
export CORE_AREA           = 1.08 1.08 488.97 248.94
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X   = 4.0
export MACRO_ROWS_HALO_Y   = 4.0
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Scan
export SCAN_CHAINS = 10 clk 11 axil_clk
export SCAN_EDGE   = south
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
