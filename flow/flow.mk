# Layout flow: floorplan and placement of every level on the stock flow

FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8
FLOW_VIEWER  ?= openroad
FLOW_LEVELS  := mf_bank mf_seq culiacan_mf
FLOW_BUILD   ?= build
FLOW_SCRIPT_FILES := $(sort $(wildcard $(FLOW_DIR)/scripts/*.tcl))

include tools/pnr.mk

# The platform's own list is replaced, so it is repeated here. DFFHQx4 has
# no scan twin, and the flow must not bring it back.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

flow_work    = $(abspath $(FLOW_BUILD)/$(1)/orfs)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base

# The netlist and constraints are copied in as the stock flow's synthesis
# results. Marking them old keeps the stock flow from synthesizing again.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
  WORK_HOME=$(call flow_work,$(1)) \
  FLOW_NETLIST=$(call flow_results,$(1))/1_2_yosys.v \
  FLOW_SDC=$(call flow_results,$(1))/1_2_yosys.sdc \
  FLOW_SCRIPTS=$(abspath $(FLOW_DIR)/scripts) \
  FLOW_VIEWS=$(abspath $(FLOW_BUILD)) \
  FLOW_ROOT=$(abspath .) \
  FLOW_OUT=$(abspath $(FLOW_BUILD)/$(1)/place) \
  NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(or $(2),$(OPENROAD_EXE)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc

# Netlist and constraints of level $(1)
flow_netlist = $(SYNTH_DIR.$(1))/$(TOP.$(1)).v
flow_sdc     = $(SDC.$(1))

# The top reads the partitions as abstracts
FLOW_AFTER.culiacan_mf  = abstract-mf_bank abstract-mf_seq
FLOW_INPUTS.culiacan_mf = $(foreach level,mf_bank mf_seq,$(FLOW_BUILD)/$(level)/abstract/$(level).lef \
  $(foreach corner,slow fast,$(FLOW_BUILD)/$(level)/abstract/$(level)_$(corner).lib)) \
  $(wildcard views/mf_sensor/*.lef views/mf_sensor/*.lib)

define flow_rules
$(FLOW_BUILD)/$(1)/stamps/floorplan.sha256: synth-$(1) $(FLOW_AFTER.$(1)) FORCE
	@$$(call stamp,$$@,$$(OPENROAD_EXE) $$(FLOW_THREADS) $$(FLOW_DONT_USE),\
	  $$(call flow_netlist,$(1)) $$(call flow_sdc,$(1)) $(FLOW_DIR)/$(1)/config.mk \
	  $(FLOW_SCRIPT_FILES) $(FLOW_DIR)/flow.mk tools/pnr.mk $$(FLOW_INPUTS.$(1)))

$(call flow_results,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/stamps/floorplan.sha256
	@echo "floorplan of $(1)"
	@mkdir -p $(call flow_results,$(1)) $(FLOW_BUILD)/$(1)/place
	@rm -f $(call flow_results,$(1))/[2-9]_*
	cp $$(call flow_netlist,$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp $$(call flow_sdc,$(1)) $(call flow_results,$(1))/1_2_yosys.sdc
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

$(FLOW_BUILD)/$(1)/abstract/$(1)_slow.lib $(FLOW_BUILD)/$(1)/abstract/$(1)_fast.lib: $(FLOW_BUILD)/$(1)/abstract/$(1).lef

.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef
endef
$(foreach level,mf_bank mf_seq,$(eval $(call abstract_rules,$(level))))

.PHONY: floorplan place check-floorplan
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))

# CI places the bank alone, so that is what it holds to the floorplan
FLOW_CHECK_LEVELS ?= mf_bank
check-floorplan:
	python3 scripts/check_floorplan.py --build $(FLOW_BUILD) $(FLOW_CHECK_LEVELS)
