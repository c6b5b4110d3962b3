# Release 1.1: the skipped-lookup counter as a functional ECO on the routed
# release 1.0 top. The 1.0 sources stay as they are; the patches in eco/ are
# applied to a copy under build/eco1/src.

ECO_DIR     := build/eco1
ECO_SIGNOFF := build/signoff/culiacan_mf-eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_COPIED  := rtl tb model tests design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Patched copy of the sources
$(ECO_DIR)/stamps/src.sha256: FORCE
	@$(call stamp,$@,$(ECO_PATCHES),$(ECO_PATCHES) eco/design_paths.py \
	  $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sha256
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC).tmp $(ECO_SRC)
	@mkdir -p $(ECO_SRC).tmp
	cp -r $(ECO_COPIED) $(ECO_SRC).tmp/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC).tmp -p1 --quiet --no-backup-if-mismatch < $(patch);)
	python3 eco/design_paths.py $(ECO_SRC).tmp/design.json $(ECO_SRC)
	mv $(ECO_SRC).tmp $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched top, with the release 1.0 top's settings
TOP.eco1        := $(TOP.culiacan_mf)
RTL.eco1         = $(addprefix $(ECO_SRC)/,$(RTL.culiacan_mf))
SDC.eco1        := $(SDC.culiacan_mf)
MACRO_LIBS.eco1 := $(MACRO_LIBS.culiacan_mf)
BLACKBOXES.eco1 := $(BLACKBOXES.culiacan_mf)
PARAMS.eco1     := $(PARAMS.culiacan_mf)
RESETS.eco1     := $(RESETS.culiacan_mf)
CLOCKS.eco1     := $(CLOCKS.culiacan_mf)
ECO_SYNTH       := $(ECO_DIR)/synth

$(ECO_DIR)/stamps/synth.sha256: $(ECO_SRC)/design.json FORCE
	@$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_VT) $(PARAMS.eco1) $(BLACKBOXES.eco1) $(RESETS.eco1),\
	  $(RTL.eco1) $(SDC.eco1) $(STD_LIBS) $(MACRO_LIBS.eco1) $(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/$(TOP.eco1).v: $(ECO_DIR)/stamps/synth.sha256
	@echo "synthesis of the patched top"
	$(call synthesize,eco1,$(ECO_SYNTH))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP.eco1).v

# Cones of the new and changed registers, against the released synthesis
ECO_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_FUNCTION_LIBS := $(foreach kind,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 \
  AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,$(ECO_KIT_LIB)/asap7sc7p5t_$(kind).lib.gz) \
  $(ECO_KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_BLOCK_RTL := rtl/mf_bank.v rtl/mf_seq.v views/mf_sensor/mf_sensor.v

$(ECO_DIR)/stamps/cones.sha256: $(ECO_SYNTH)/$(TOP.eco1).v $(SYNTH_DIR.culiacan_mf)/$(TOP.culiacan_mf).v FORCE
	@$(call stamp,$@,$(ECO_FUNCTION_LIBS),$(ECO_SYNTH)/$(TOP.eco1).v $(SYNTH_DIR.culiacan_mf)/$(TOP.culiacan_mf).v \
	  eco/cones.py scripts/own/netlist.py $(ECO_BLOCK_RTL))

$(ECO_DIR)/patch/cones.tcl: $(ECO_DIR)/stamps/cones.sha256
	@echo "cones of the patched top"
	@mkdir -p $(@D)
	python3 eco/cones.py --old $(SYNTH_DIR.culiacan_mf)/$(TOP.culiacan_mf).v --new $(ECO_SYNTH)/$(TOP.eco1).v \
	  --top $(TOP.eco1) --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --blocks $(ECO_BLOCK_RTL) \
	  --liberty $(ECO_FUNCTION_LIBS) --out $(@D) > $(@D)/cones.log 2>&1 || { cat $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

# The ECO on the routed release 1.0 top
# It runs in a flow variant of its own beside the release's results, from a
# copy of the release's final database, and the variant's finishing stages
# then write the GDS and the final views.
ECO_VARIANT  := eco1
ECO_RESULTS  := $(call flow_work,culiacan_mf)/results/asap7/culiacan_mf/$(ECO_VARIANT)
ECO_FINAL    := $(abspath $(ECO_DIR)/final)
eco_make      = $(call flow_make,culiacan_mf,$(1),final) FLOW_VARIANT=$(ECO_VARIANT) FLOW_OUT=$(ECO_FINAL)
eco_run       = $(call eco_make) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4) \
  > $(ECO_FINAL)/$(3).log 2>&1 || { tail -n 30 $(ECO_FINAL)/$(3).log; exit 1; }

$(ECO_DIR)/stamps/route.sha256: $(ECO_DIR)/patch/cones.tcl $(call flow_final,culiacan_mf)/culiacan_mf.def FORCE
	@$(call stamp,$@,$(OPENROAD_EXE) $(FLOW_THREADS) $(FLOW_DONT_USE),$(ECO_DIR)/patch/cones.tcl eco/eco1.tcl \
	  $(call flow_results,culiacan_mf)/6_final.odb $(FLOW_DIR)/culiacan_mf/config.mk $(FLOW_DIR)/flow.mk \
	  $(wildcard $(FLOW_ROUTE_SCRIPT_FILES)) $(FLOW_DIR)/scripts/picture.tcl eco/picture.tcl \
	  constraints/culiacan_mf_func.sdc constraints/culiacan_mf_shift.sdc)

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/stamps/route.sha256
	@echo "ECO of the routed top"
	@rm -rf $(ECO_RESULTS) $(ECO_FINAL)
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(call flow_results,culiacan_mf)/6_final.odb $(ECO_RESULTS)/5_9_start.odb
	cp $(call flow_results,culiacan_mf)/6_final.sdc $(ECO_RESULTS)/5_9_start.sdc
	$(call eco_run,,eco/eco1.tcl,5_9_eco1,ECO_CONES=$(abspath $(ECO_DIR)/patch/cones.tcl))

$(ECO_FINAL)/$(TOP.eco1).def: $(ECO_RESULTS)/5_route.odb
	@echo "final of the ECO top"
	$(call eco_make) do-finish do-gds > $(ECO_FINAL)/finish.log 2>&1 \
	  || { tail -n 30 $(ECO_FINAL)/finish.log; exit 1; }
	$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(call eco_run,,$(FLOW_DIR)/scripts/report_final.tcl,6_9_report_$(mode)_$(corner),\
	  FLOW_MODE=$(mode) FLOW_CORNER=$(corner) FLOW_MODE_SDC=$(abspath constraints/culiacan_mf_$(mode).sdc));))
	$(call eco_run,,$(FLOW_DIR)/scripts/report_layout.tcl,6_9_report_layout)
	$(call eco_run,,$(FLOW_DIR)/scripts/report_bumps.tcl,6_9_report_bumps)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP.eco1).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(TOP.eco1).spef
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/gds_unique.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP.eco1).gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP.eco1).def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(ECO_FINAL) \
	  $(call eco_make,$(shell command -v $(FLOW_VIEWER))) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/picture.tcl) RUN_LOG_NAME_STEM=6_9_picture \
	  > $(ECO_FINAL)/picture.log 2>&1 || { tail -n 30 $(ECO_FINAL)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(ECO_FINAL) \
	  $(call eco_make,$(shell command -v $(FLOW_VIEWER))) run \
	  RUN_SCRIPT=$(abspath eco/picture.tcl) RUN_LOG_NAME_STEM=6_9_picture_eco1 \
	  > $(ECO_FINAL)/picture_eco1.log 2>&1 || { tail -n 30 $(ECO_FINAL)/picture_eco1.log; exit 1; }
	cat $(ECO_FINAL)/eco.txt | grep -v '^  ' > $(ECO_FINAL)/summary.txt
	cat $(ECO_FINAL)/layout.txt $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(ECO_FINAL)/timing_$(mode)_$(corner).txt)) >> $(ECO_FINAL)/summary.txt
	@cat $(ECO_FINAL)/summary.txt

.PHONY: eco-cones eco-route eco-final
eco-cones: $(ECO_DIR)/patch/cones.tcl
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_FINAL)/$(TOP.eco1).def

# Sign-off run of the ECO top
.PHONY: build-eco1 signoff-eco1
build-eco1: eco-final

signoff-eco1: build-eco1
	$(SIGNOFF) run signoff/culiacan_mf-eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# Own checks on the ECO top: the sign-off run's export of the ECO layout
# with the partitions' own, and the patched RTL for the four-state start
ECO_OWN_CHECKS := own-scan-culiacan_mf own-xcheck-rtl own-xcheck-layout own-layout-culiacan_mf \
  $(addprefix own-sensor-timing-,$(OWN_MODES)) own-skew own-flat

.PHONY: own-eco1
own-eco1: eco-src
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) OWN_FROM=signoff OWN_OUT=build/own/eco1 \
	  OWN_SIGNOFF.culiacan_mf=$(ECO_SIGNOFF) OWN_RTL='$(sort $(wildcard $(ECO_SRC)/rtl/*.v))'

# Hand-off views come from the ECO top
HANDOFF_TOP_FINAL     := $(ECO_FINAL)
HANDOFF_TOP_RESULTS   := $(ECO_RESULTS)
HANDOFF_TOP_MAKE_ARGS := FLOW_VARIANT=$(ECO_VARIANT) FLOW_OUT=$(ECO_FINAL)

# Bench and mutants of the ECO's configuration on the patched copy, for CI
.PHONY: bench-eco1 mutants-eco1
bench-eco1: eco-src
	$(SIGNOFF) run signoff/culiacan_mf-eco1.toml -j $(THREADS) --only lock,design,bench --out $(ECO_SIGNOFF).bench

mutants-eco1: eco-src
	$(SIGNOFF) run signoff/culiacan_mf-eco1.toml -j $(THREADS) --only mutants --out $(ECO_SIGNOFF).mutants
