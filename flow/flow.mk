# Layout flow of every level on the stock flow, from floorplan to GDS and
# the partitions' hand-off views

FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8
FLOW_VIEWER  ?= openroad
FLOW_PYTHON  ?= python3
FLOW_LEVELS  := mf_bank mf_seq culiacan_mf
FLOW_BUILD   ?= build
# Scripts of the stages after placement count from the clock tree on, so
# that a change to them leaves the placement standing.
FLOW_ROUTE_SCRIPT_FILES := $(addprefix $(FLOW_DIR)/scripts/,cts_pre.tcl cts_post.tcl grt_pre.tcl \
  grt_hold.tcl check_grt.tcl drt_post.tcl final_pre.tcl report_final.tcl report_layout.tcl report_bumps.tcl \
  gds_unique.py congestion_map.tcl spare_map.tcl setup_eco.tcl)
FLOW_SCRIPT_FILES := $(filter-out $(FLOW_ROUTE_SCRIPT_FILES),$(sort $(wildcard $(FLOW_DIR)/scripts/*.tcl)))
# Scripts that only one level's settings name count for that level alone, so
# that a change to the top's grid leaves the partitions standing.
FLOW_OWN_SCRIPTS.mf_bank     := bank_macros.tcl bank_pins.tcl pdn_partition.tcl pdn_pins.tcl
FLOW_OWN_SCRIPTS.mf_seq      := seq_macros.tcl seq_pins.tcl pdn_partition.tcl pdn_pins.tcl
FLOW_OWN_SCRIPTS.culiacan_mf := top_floorplan.tcl top_pins.tcl pdn_top.tcl top_place_post.tcl
FLOW_ALL_OWN_SCRIPTS := $(sort $(foreach level,mf_bank mf_seq culiacan_mf,$(FLOW_OWN_SCRIPTS.$(level))))
flow_script_files = $(filter-out $(addprefix $(FLOW_DIR)/scripts/,$(filter-out $(FLOW_OWN_SCRIPTS.$(1)),$(FLOW_ALL_OWN_SCRIPTS))),$(FLOW_SCRIPT_FILES))

include tools/pnr.mk

# The platform's own list is replaced, so it is repeated here. DFFHQx4 has
# no scan twin, and the flow must not bring it back.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Spare cells
# Each level places a share of its logic cells as spares after global
# placement (SPARE_PERCENT, SPARE_PITCH and SPARE_REACH in its settings).
# Every cluster holds the mix below in this order, repeated as the share
# allows. The kit has no MUX2, so AO22 with the cluster's inverter stands
# in for one. Drives are x1 or x2, since DONT_USE bars the fractional ones.
export SPARE_MIX = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
export SPARE_TIE        = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 12

flow_work    = $(abspath $(FLOW_BUILD)/$(1)/orfs)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base

# The netlist and constraints are copied in as the stock flow's synthesis
# results. The stock flow's stages run one after another (-j 1), also when
# levels are built side by side. Marking them old keeps the stock flow from synthesizing again.
flow_make = MF_GRADE=$(GRADE) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
  WORK_HOME=$(call flow_work,$(1)) \
  FLOW_NETLIST=$(call flow_results,$(1))/1_2_yosys.v \
  FLOW_SDC=$(call flow_results,$(1))/1_2_yosys.sdc \
  FLOW_SCRIPTS=$(abspath $(FLOW_DIR)/scripts) \
  FLOW_VIEWS=$(abspath $(FLOW_BUILD)) \
  FLOW_ROOT=$(abspath .) \
  FLOW_OUT=$(abspath $(FLOW_BUILD)/$(1)/$(or $(3),place)) \
  FLOW_TOP_VIEWS=$(FLOW_TOP_VIEWS) \
  PNR_TREE_ARGS='$(PNR_TREE_ARGS)' \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(or $(2),$(OPENROAD_EXE)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc

# Netlist and constraints of level $(1)
flow_netlist = $(SYNTH_DIR.$(1))/$(TOP.$(1)).v
flow_sdc     = $(SDC.$(1))

# The top reads the partitions' hand-off views. With FLOW_TOP_VIEWS set to
# abstract it reads their placement abstracts instead, which lets the top
# start before the partitions are routed, with estimated clock latencies.
# The top's scan segments are sized from the partitions' chain lengths.
FLOW_TOP_VIEWS ?= views
FLOW_AFTER.culiacan_mf  = $(FLOW_TOP_VIEWS)-mf_bank $(FLOW_TOP_VIEWS)-mf_seq
FLOW_INPUTS.culiacan_mf = $(foreach level,mf_bank mf_seq,$(FLOW_BUILD)/$(level)/$(FLOW_TOP_VIEWS)/$(level).lef \
  $(foreach corner,slow fast,$(FLOW_BUILD)/$(level)/$(FLOW_TOP_VIEWS)/$(level)_$(corner)_budget.lib) \
  $(FLOW_BUILD)/$(level)/place/scan_chains.txt) \
  $(wildcard views/mf_sensor/*.lef views/mf_sensor/*.lib)

define flow_rules
$(FLOW_BUILD)/$(1)/stamps/floorplan.sha256: synth-$(1) $(FLOW_AFTER.$(1)) FORCE
	@$$(call stamp,$$@,$$(OPENROAD_EXE) $$(FLOW_THREADS) $$(FLOW_DONT_USE) $$(GRADE),\
	  $$(call flow_netlist,$(1)) $$(call flow_sdc,$(1)) constraints/grade.tcl $(FLOW_DIR)/$(1)/config.mk \
	  $$(call flow_script_files,$(1)) $(FLOW_DIR)/flow.mk tools/pnr.mk $$(FLOW_INPUTS.$(1)))

$(call flow_results,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/stamps/floorplan.sha256
	@echo "floorplan of $(1)"
	@mkdir -p $(call flow_results,$(1)) $(FLOW_BUILD)/$(1)/place
	@rm -f $(call flow_results,$(1))/[2-9]_*
	cp $$(call flow_netlist,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp $$(call flow_sdc,$(1)) $(call flow_results,$(1))/1_2_yosys.sdc
	cp constraints/grade.tcl $(call flow_results,$(1))/grade.tcl
	$$(call flow_make,$(1)) do-1_synth do-floorplan > $(FLOW_BUILD)/$(1)/place/floorplan.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/place/floorplan.log; exit 1; }

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb
	@echo "placement of $(1)"
	@rm -f $(call flow_results,$(1))/[3-9]_*
	$$(call flow_make,$(1)) do-place > $(FLOW_BUILD)/$(1)/place/place.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/place/place.log; exit 1; }

$(FLOW_BUILD)/$(1)/place/$(1).def: $(call flow_results,$(1))/3_place.odb
	@echo "export of $(1)"
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/export_place.tcl) \
	  RUN_LOG_NAME_STEM=3_9_export > $(FLOW_BUILD)/$(1)/place/export.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/place/export.log; exit 1; }
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_BUILD)/$(1)/place) \
	  $$(call flow_make,$(1),$$(shell command -v $(FLOW_VIEWER))) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/picture.tcl) \
	  RUN_LOG_NAME_STEM=3_9_picture > $(FLOW_BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/place/picture.log; exit 1; }

$(FLOW_BUILD)/$(1)/place/$(1).v: $(FLOW_BUILD)/$(1)/place/$(1).def

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb

place-$(1): $(FLOW_BUILD)/$(1)/place/$(1).def

check-floorplan-$(1):
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) $(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_rules,$(level))))

define abstract_rules
$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(FLOW_BUILD)/$(1)/place/$(1).def
	@echo "abstract of $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1)/abstract
	$$(foreach corner,slow fast,$$(call flow_make,$(1)) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/abstract.tcl) RUN_LOG_NAME_STEM=3_9_abstract_$$(corner) \
	  FLOW_CORNER=$$(corner) FLOW_ABSTRACT=$(abspath $(FLOW_BUILD)/$(1)/abstract) FLOW_ABSTRACT_STAGE=3_place \
	  > $(FLOW_BUILD)/$(1)/abstract/$$(corner).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/abstract/$$(corner).log; exit 1; };)

$(foreach corner,slow fast,$(FLOW_BUILD)/$(1)/abstract/$(1)_$(corner).lib $(FLOW_BUILD)/$(1)/abstract/$(1)_$(corner)_budget.lib): $(FLOW_BUILD)/$(1)/abstract/$(1).lef

.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef
endef
$(foreach level,mf_bank mf_seq,$(eval $(call abstract_rules,$(level))))

# Clock tree to GDS
# Each stage runs in the stock flow's own results folder and starts from the
# one before. The global route is judged before detailed routing (overflow
# and slack, check_grt.tcl), and the final stage writes the hand-off files,
# reports for every mode and corner and a picture into build/<level>/final.
FLOW_MODES   := func shift
FLOW_CORNERS := slow fast

flow_final   = $(abspath $(FLOW_BUILD)/$(1)/final)
flow_logs    = $(call flow_work,$(1))/logs/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/base

# A script of the flow in a session of its own: $(1) level, $(2) script,
# $(3) log name, $(4) settings
flow_run = $(call flow_make,$(1),,final) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/$(2)) \
  RUN_LOG_NAME_STEM=$(3) $(4) > $(call flow_final,$(1))/$(3).log 2>&1 \
  || { tail -n 30 $(call flow_final,$(1))/$(3).log; exit 1; }

define final_rules
$(FLOW_BUILD)/$(1)/stamps/route.sha256: FORCE
	@$$(call stamp,$$@,$$(GRADE),$(wildcard $(FLOW_ROUTE_SCRIPT_FILES)) constraints/$(1)_shift.sdc constraints/grade.tcl)

$(call flow_results,$(1))/4_cts.odb: $(FLOW_BUILD)/$(1)/place/$(1).def $(FLOW_BUILD)/$(1)/stamps/route.sha256
	@echo "clock tree of $(1)"
	@rm -rf $(call flow_results,$(1))/[4-6]_* $(call flow_final,$(1))
	@mkdir -p $(call flow_final,$(1))
	$$(call flow_make,$(1),,final) do-cts > $(call flow_final,$(1))/cts.log 2>&1 \
	  || { tail -n 30 $(call flow_final,$(1))/cts.log; exit 1; }

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb
	@echo "global route of $(1)"
	@rm -f $(call flow_results,$(1))/5_* $(call flow_results,$(1))/6_* $(call flow_reports,$(1))/congestion*.rpt
	$$(call flow_make,$(1),,final) do-5_1_grt > $(call flow_final,$(1))/grt.log 2>&1 \
	  || { tail -n 30 $(call flow_final,$(1))/grt.log; exit 1; }
	$$(call flow_run,$(1),grt_hold.tcl,5_1_hold_shift,FLOW_MODE=shift FLOW_MODE_SDC=$(abspath constraints/$(1)_shift.sdc))

$(call flow_final,$(1))/grt.txt: $(call flow_results,$(1))/5_1_grt.odb
	@echo "global route check of $(1)"
	$$(call flow_run,$(1),check_grt.tcl,5_1_check)

$(call flow_results,$(1))/5_route.odb: $(call flow_final,$(1))/grt.txt
	@echo "detailed route of $(1)"
	@rm -f $(call flow_results,$(1))/5_[2-9]_* $(call flow_results,$(1))/5_route.* $(call flow_results,$(1))/6_*
	$$(call flow_make,$(1),,final) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(call flow_final,$(1))/route.log 2>&1 || { tail -n 30 $(call flow_final,$(1))/route.log; exit 1; }

$(call flow_final,$(1))/$(1).def: $(call flow_results,$(1))/5_route.odb
	@echo "final of $(1)"
	$$(call flow_make,$(1),,final) do-finish do-gds > $(call flow_final,$(1))/finish.log 2>&1 \
	  || { tail -n 30 $(call flow_final,$(1))/finish.log; exit 1; }
	$$(foreach mode,$(FLOW_MODES),$$(foreach corner,$(FLOW_CORNERS),\
	  $$(call flow_run,$(1),report_final.tcl,6_9_report_$$(mode)_$$(corner),\
	  FLOW_MODE=$$(mode) FLOW_CORNER=$$(corner) FLOW_MODE_SDC=$(abspath constraints/$(1)_$$(mode).sdc));))
	$$(call flow_run,$(1),report_layout.tcl,6_9_report_layout)
	$$(call flow_run,$(1),spare_map.tcl,6_9_spare_map,FLOW_PLACE_OUT=$(abspath $(FLOW_BUILD)/$(1)/place))
	$(if $(filter culiacan_mf,$(1)),$$(call flow_run,$(1),report_bumps.tcl,6_9_report_bumps))
	cp $(call flow_results,$(1))/6_final.v $(call flow_final,$(1))/$(1).v
	cp $(call flow_results,$(1))/6_final.spef $(call flow_final,$(1))/$(1).spef
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/gds_unique.py $(call flow_results,$(1))/6_final.gds \
	  $(call flow_final,$(1))/$(1).gds
	cp $(call flow_results,$(1))/6_final.def $(call flow_final,$(1))/$(1).def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(call flow_final,$(1)) \
	  $$(call flow_make,$(1),$$(shell command -v $(FLOW_VIEWER)),final) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/picture.tcl) RUN_LOG_NAME_STEM=6_9_picture \
	  > $(call flow_final,$(1))/picture.log 2>&1 || { tail -n 30 $(call flow_final,$(1))/picture.log; exit 1; }
	$(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(call flow_logs,$(1)) > $(call flow_final,$(1))/runtime.txt 2>&1
	cat $(call flow_final,$(1))/layout.txt $(call flow_final,$(1))/grt.txt \
	  $$(foreach mode,$(FLOW_MODES),$$(foreach corner,$(FLOW_CORNERS),$(call flow_final,$(1))/timing_$$(mode)_$$(corner).txt)) \
	  > $(call flow_final,$(1))/summary.txt
	@cat $(call flow_final,$(1))/summary.txt

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(call flow_results,$(1))/4_cts.odb
grt-$(1): $(call flow_final,$(1))/grt.txt
route-$(1): $(call flow_results,$(1))/5_route.odb
final-$(1): $(call flow_final,$(1))/$(1).def
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call final_rules,$(level))))

# Congestion of the top's global route around the sensor: a text map of
# the router's gcell grid and its heat map. The stock run target also keeps
# each log in the level's log folder, so LOG_DIR points it here.
FLOW_CONGESTION ?= $(FLOW_BUILD)/culiacan_mf/congestion

# $(1) layout tool or viewer, $(2) step
flow_congestion_run = $(call flow_make,culiacan_mf,$(1)) run \
  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/congestion_map.tcl) RUN_LOG_NAME_STEM=5_9_congestion_$(2) \
  FLOW_OUT=$(abspath $(FLOW_CONGESTION)) LOG_DIR=$(abspath $(FLOW_CONGESTION)) FLOW_CONGESTION_STEP=$(2) \
  > $(FLOW_CONGESTION)/$(2).log 2>&1 || { tail -n 30 $(FLOW_CONGESTION)/$(2).log; exit 1; }

$(FLOW_CONGESTION)/culiacan_mf_sensor.txt: $(call flow_results,culiacan_mf)/5_1_grt.odb
	@echo "congestion map of culiacan_mf"
	@mkdir -p $(FLOW_CONGESTION)
	$(call flow_congestion_run,,map)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_CONGESTION)) \
	  $(call flow_congestion_run,$(shell command -v $(FLOW_VIEWER)),picture)

.PHONY: congestion-culiacan_mf
congestion-culiacan_mf: $(FLOW_CONGESTION)/culiacan_mf_sensor.txt

# Hand-off views of a routed partition: LEF abstract, and Liberty at the
# slow, typical and fast corners, each written in a session of its own
define view_rules
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(call flow_final,$(1))/$(1).def $(FLOW_DIR)/scripts/abstract.tcl $(PNR_VIEW_TCL)
	@echo "views of $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1)/views
	$$(foreach corner,slow typical fast,$$(call flow_make,$(1),,views) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/abstract.tcl) RUN_LOG_NAME_STEM=6_9_views_$$(corner) \
	  FLOW_CORNER=$$(corner) FLOW_ABSTRACT=$(abspath $(FLOW_BUILD)/$(1)/views) FLOW_ABSTRACT_STAGE=6_final FLOW_VIEW_TCL=$(PNR_VIEW_TCL) \
	  > $(FLOW_BUILD)/$(1)/views/$$(corner).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/views/$$(corner).log; exit 1; };)

$(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib $(FLOW_BUILD)/$(1)/views/$(1)_$(corner)_budget.lib): $(FLOW_BUILD)/$(1)/views/$(1).lef

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,mf_bank mf_seq,$(eval $(call view_rules,$(level))))

.PHONY: final views
final: $(addprefix final-,$(FLOW_LEVELS))
views: views-mf_bank views-mf_seq

.PHONY: floorplan place check-floorplan
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))

# CI places the bank alone, so that is what it holds to the floorplan
FLOW_CHECK_LEVELS ?= mf_bank
check-floorplan:
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) $(FLOW_CHECK_LEVELS)
