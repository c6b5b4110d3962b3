# Layout settings of the top level, with the partitions as blocks

export PLATFORM    = asap7
export DESIGN_NAME = culiacan_mf

export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
# The partitions come as their hand-off views (FLOW_TOP_VIEWS = views) or
# as placement abstracts (abstract). The slow and fast views are the budget
# copies, whose hold arcs ask for each input's hold budget
# (flow/scripts/abstract.tcl).
PARTITION_VIEWS = $(foreach level,mf_bank mf_seq,$(FLOW_VIEWS)/$(level)/$(FLOW_TOP_VIEWS)/$(level))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS)) \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor.lef
export ADDITIONAL_LIBS = $(addsuffix _slow_budget.lib,$(PARTITION_VIEWS)) \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor_ss.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(addsuffix _fast_budget.lib,$(PARTITION_VIEWS)) \
                         $(FLOW_ROOT)/views/mf_sensor/mf_sensor_ff.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(PARTITION_VIEWS)) \
                           $(FLOW_ROOT)/views/mf_sensor/mf_sensor_tt.lib

# Floorplan
# Die 515.376 x 259.74 um: 9544 sites by 962 rows. Rows keep 4 um from every
# block, which is the sensor's keep-out and leaves room for the top's wires
# to turn into the partitions' pins.
export DIE_AREA            = 0 0 515.376 259.74
export CORE_AREA           = 1.08 1.08 514.296 258.66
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
# Chains 0 to 10 run through the partitions (scan_in[k] reaches a partition's
# scan input in the netlist). The top's clk flops are divided among them
# as segments ahead of the partitions' chains, each flop to the nearest
# partition pin, in sizes that bring the eleven chains to the same length.
# The axil_clk flops form chain 11 alone.
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 axil_clk
export SCAN_EDGE   = south
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Placement
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells for metal-only ECOs: 1.5% of the logic cells in clusters on a
# 42 um grid, with more clusters until every point of the placed lanes lies
# within 30 um of one, each cluster moved up to 6 um to the least crowded
# free spot (flow/scripts/spares.tcl). The top's logic is spread thin along
# the lanes, so the clusters, each with the whole mix, hold more than 1.5%
# of the logic cells here. The grid is the widest that the reach allows. A
# 25 um grid gave 53 clusters, 5.0% of the logic cells
# (runs/spare_cells.rst).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_post.tcl
# Ports that lost their buffer in timing-driven placement get one of these
# (flow/scripts/top_place_post.tcl)
export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_SL
export SPARE_PERCENT         = 1.5
export SPARE_PITCH           = 42
export SPARE_REACH           = 30
export SPARE_SHIFT           = 6

# Clock tree
# The tree counts each partition's own insertion delay from its view, so
# that the partitions' registers and the top's see the clock together, and
# clk and axil_clk are built to the same latency because their crossings
# are timed. The skew limit is that of the partitions.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SKEW_LIMIT         = 30
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(PNR_TREE_ARGS)
export CTS_BALANCE_CLOCKS     = axil_clk:clk
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_R

# Timing repair
# The crossings between clk and axil_clk keep the specification's hold
# uncertainty. axil_clk is balanced to clk again on the extracted wires after
# detailed routing (runs/axil_balance.rst).
export HOLD_SLACK_MARGIN            = 10
export CTS_BALANCE_HOLD_UNCERTAINTY = 8

# The clk inputs count from the register nearest the mean arrival of the
# top's own registers. Across the chip the mean includes the partitions'
# registers, and flat timing then chose a register that the tree reaches
# 16.6 ps later at the fast corner (scan_in[10]: hold +14.4 ps at the top's
# sign-off, -2.2 ps flat; runs/flat_timing.rst). Their hold is repaired 20 ps
# beyond the margin. The sensor and register clocks have no partition
# registers, so their inputs keep the plain margin.
# Three inputs go without it. m_seq_ready lands in mf_seq, whose view
# already asks for its hold budget, and the margin cost a second hold buffer
# on the port's wire, which took its setup arrival past the budget (586.8 ps
# against 580 ps). s_axis_tvalid and s_axis_tlast reach the ingress
# registers beside the sensor through many gates, and the hold buffers that
# the margin put on their trunk left those paths short of 909 ps
# (runs/release_31.rst).
export FLOW_PORT_HOLD_MARGIN = clk:20 m_seq_ready:0 s_axis_tvalid:0 s_axis_tlast:0

# The test controls are constant in every mode, and their nets get their
# slew repaired apart, after the global route.
export TEST_CONTROL_PORTS = scan_en scan_mode

# Repair may size cells into SLVT. The final report stops the flow above the
# specification's share.
export SLVT_LIMIT_PCT = 35

# Global route
# As in the partitions, a tenth of each layer is held back from the global
# router, and the global route is judged before detailed routing. With the
# scan segments the route kept one track over 5.9 um out from the corner of
# u_bank3, at the mouth of the channel between u_bank2 and u_bank3, where
# the wires from the south edge turn into the spine. The reach is that of the
# banks, whose window channel mouths have the same turn (runs/scan_balance.rst).
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_SCRIPTS)/grt_pre.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.10
export GRT_BLOCK_REACH          = 6.5
# At 909 ps the global route reads the ingress clock gates' enables from
# s_axis_tvalid 146 ps short, routing 76 ps short, and the setup ECO after
# routing closes them (runs/speed_grade.rst), so the top's floor is lower.
export GRT_SETUP_FLOOR          = -160
export GRT_HOLD_FLOOR           = 0

# Detailed route
# Paths left with less than 20 ps of setup slack on the extracted wires get
# SLVT cells after routing, their end registers too (flow/scripts/setup_eco.tcl).
# The final report read the top's worst path 6 ps below the ECO's own
# extraction, so the ECO works to 20 ps here.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_post.tcl
export FLOW_SETUP_ECO_MARGIN = 20
export FLOW_SETUP_ECO_REGISTERS = 1

# Finishing
# The partitions' own GDS is merged in. The kit's memories inside them and
# the sensor, a black box, have no layout.
export ADDITIONAL_GDS        = $(foreach level,mf_bank mf_seq,$(FLOW_VIEWS)/$(level)/final/$(level).gds)
export GDS_ALLOW_EMPTY       = fake.*|mf_sensor
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_pre.tcl

# Bumps for the static drop analysis: a 40 um array with 16 um pads, one
# site over the sensor's centre (report_bumps.tcl)
export BUMP_PITCH = 40
export BUMP_PAD   = 16
