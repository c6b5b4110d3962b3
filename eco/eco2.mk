# Release 2.1: the SKIPS wrap flag as a metal-only ECO on the routed release
# 2.0 top, built from the top's spare cells. The 2.0 sources stay as they
# are; the patches in eco/eco2 are applied to a copy under build/eco2/src.

ECO2_DIR     := build/eco2
ECO2_SIGNOFF := build/signoff/culiacan_mf-eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_COPIED  := rtl tb model tests design.json
ECO2_PATCHES := eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch)

# Patched copy of the sources
$(ECO2_DIR)/stamps/src.sha256: FORCE
	@$(call stamp,$@,$(ECO2_PATCHES),$(ECO2_PATCHES) eco/design_paths.py \
	  $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' | sort))

$(ECO2_SRC)/design.json: $(ECO2_DIR)/stamps/src.sha256
	@echo "patched sources in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC).tmp $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC).tmp
	cp -r $(ECO2_COPIED) $(ECO2_SRC).tmp/
	$(foreach patch,$(ECO2_PATCHES),patch -d $(ECO2_SRC).tmp -p1 --quiet --no-backup-if-mismatch < $(patch);)
	python3 eco/design_paths.py $(ECO2_SRC).tmp/design.json $(ECO2_SRC)
	mv $(ECO2_SRC).tmp $(ECO2_SRC)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/design.json

# Synthesis of the patched top, with the release 2.0 top's settings
TOP.eco2        := $(TOP.culiacan_mf)
RTL.eco2         = $(addprefix $(ECO2_SRC)/,$(RTL.culiacan_mf))
SDC.eco2        := $(SDC.culiacan_mf)
MACRO_LIBS.eco2 := $(MACRO_LIBS.culiacan_mf)
BLACKBOXES.eco2 := $(BLACKBOXES.culiacan_mf)
PARAMS.eco2     := $(PARAMS.culiacan_mf)
RESETS.eco2     := $(RESETS.culiacan_mf)
CLOCKS.eco2     := $(CLOCKS.culiacan_mf)
ECO2_SYNTH      := $(ECO2_DIR)/synth

$(ECO2_DIR)/stamps/synth.sha256: $(ECO2_SRC)/design.json FORCE
	@$(call stamp,$@,$(SYNTH_VERSION) $(SYNTH_VT) $(PARAMS.eco2) $(BLACKBOXES.eco2) $(RESETS.eco2),\
	  $(RTL.eco2) $(SDC.eco2) $(STD_LIBS) $(MACRO_LIBS.eco2) $(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl tools/tools.mk)

$(ECO2_SYNTH)/$(TOP.eco2).v: $(ECO2_DIR)/stamps/synth.sha256
	@echo "synthesis of the patched top"
	$(call synthesize,eco2,$(ECO2_SYNTH))

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/$(TOP.eco2).v

# The ECO on the routed release 2.0 top
# It runs in a flow variant of its own beside the release's results, from a
# copy of the release's final database. Connectivity is edited first, the
# changed nets are then routed in a scratch session with every other wire
# held, and the variant's finishing stages write the GDS and the reports.
ECO2_VARIANT   := eco2
ECO2_RESULTS   := $(call flow_work,culiacan_mf)/results/asap7/culiacan_mf/$(ECO2_VARIANT)
ECO2_FINAL     := $(abspath $(ECO2_DIR)/final)
ECO2_HELD      := M5 M6 M7
ECO2_ROUTE     := M2-M4
ECO2_SPARE_MAP := $(call flow_final,culiacan_mf)/culiacan_mf_spares.txt
eco2_make       = $(call flow_make,culiacan_mf,$(1),final) FLOW_VARIANT=$(ECO2_VARIANT) FLOW_OUT=$(ECO2_FINAL)
eco2_run        = $(call eco2_make) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4) \
  > $(ECO2_FINAL)/$(3).log 2>&1 || { tail -n 30 $(ECO2_FINAL)/$(3).log; exit 1; }

$(ECO2_DIR)/stamps/route.sha256: $(call flow_final,culiacan_mf)/culiacan_mf.def FORCE
	@$(call stamp,$@,$(OPENROAD_EXE) $(FLOW_THREADS) $(ECO2_HELD) $(ECO2_ROUTE),eco/eco2/change.tcl \
	  eco/spare_eco.tcl eco/held_def.py eco/route_held.tcl eco/finish_held.tcl \
	  $(call flow_results,culiacan_mf)/6_final.odb $(ECO2_SPARE_MAP) $(FLOW_DIR)/culiacan_mf/config.mk $(FLOW_DIR)/flow.mk)

$(ECO2_RESULTS)/5_route.odb: $(ECO2_DIR)/stamps/route.sha256
	@echo "ECO of the routed top in spare cells"
	@rm -rf $(ECO2_RESULTS) $(ECO2_FINAL)
	@mkdir -p $(ECO2_RESULTS) $(ECO2_FINAL)
	cp $(call flow_results,culiacan_mf)/6_final.odb $(ECO2_RESULTS)/5_9_start.odb
	cp $(call flow_results,culiacan_mf)/6_final.sdc $(ECO2_RESULTS)/5_9_start.sdc
	$(call eco2_run,,eco/spare_eco.tcl,5_9_eco2_connect,ECO_CHANGE=$(abspath eco/eco2/change.tcl) \
	  ECO_SPARE_MAP=$(abspath $(ECO2_SPARE_MAP)) ECO_HELD_LAYERS='$(ECO2_HELD)')
	python3 eco/held_def.py scratch --connected $(ECO2_RESULTS)/5_9_connected.def --plan $(ECO2_FINAL)/eco_nets.txt \
	  --held $(ECO2_HELD) M8 M9 --out $(ECO2_RESULTS)/5_9_scratch.def --report $(ECO2_FINAL)/scratch.txt
	$(call eco2_run,,eco/route_held.tcl,5_9_eco2_route,ECO_SCRATCH_DEF=$(ECO2_RESULTS)/5_9_scratch.def \
	  ECO_PLAN=$(ECO2_FINAL)/eco_nets.txt ECO_ROUTE_LAYERS=$(ECO2_ROUTE) \
	  ECO_ROUTED_DEF=$(ECO2_RESULTS)/5_9_routed.def)
	python3 eco/held_def.py splice --connected $(ECO2_RESULTS)/5_9_connected.def --plan $(ECO2_FINAL)/eco_nets.txt \
	  --scratch $(ECO2_RESULTS)/5_9_scratch.def --routed $(ECO2_RESULTS)/5_9_routed.def --held $(ECO2_HELD) M8 M9 \
	  --out $(ECO2_RESULTS)/5_9_spliced.def --report $(ECO2_FINAL)/splice.txt
	$(call eco2_run,,eco/finish_held.tcl,5_9_eco2_finish,ECO_SPLICED_DEF=$(ECO2_RESULTS)/5_9_spliced.def \
	  ECO_SPARES_USED=$(ECO2_FINAL)/spares_used.txt ECO_SPARE_MAP=$(abspath $(ECO2_SPARE_MAP)))
	cp $(ECO2_RESULTS)/5_9_start.sdc $(ECO2_RESULTS)/5_route.sdc

.PHONY: eco2-route
eco2-route: $(ECO2_RESULTS)/5_route.odb

$(ECO2_FINAL)/$(TOP.eco2).def: $(ECO2_RESULTS)/5_route.odb eco/spare_map.tcl eco/picture.tcl eco/report_flops.tcl
	@echo "final of the ECO top"
	$(call eco2_make) do-finish do-gds > $(ECO2_FINAL)/finish.log 2>&1 \
	  || { tail -n 30 $(ECO2_FINAL)/finish.log; exit 1; }
	$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(call eco2_run,,$(FLOW_DIR)/scripts/report_final.tcl,6_9_report_$(mode)_$(corner),\
	  FLOW_MODE=$(mode) FLOW_CORNER=$(corner) FLOW_MODE_SDC=$(abspath constraints/culiacan_mf_$(mode).sdc));))
	$(call eco2_run,,$(FLOW_DIR)/scripts/report_layout.tcl,6_9_report_layout)
	$(call eco2_run,,$(FLOW_DIR)/scripts/report_bumps.tcl,6_9_report_bumps)
	$(call eco2_run,,eco/spare_map.tcl,6_9_spare_map,ECO_SPARES_USED=$(ECO2_FINAL)/spares_used.txt \
	  ECO_SPARE_MAP=$(abspath $(ECO2_SPARE_MAP)))
	$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(call eco2_run,,eco/report_flops.tcl,6_9_flops_$(mode)_$(corner),FLOW_MODE=$(mode) FLOW_CORNER=$(corner) \
	  FLOW_MODE_SDC=$(abspath constraints/culiacan_mf_$(mode).sdc) ECO_SPARES_USED=$(ECO2_FINAL)/spares_used.txt);))
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(TOP.eco2).v
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_FINAL)/$(TOP.eco2).spef
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/gds_unique.py $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/$(TOP.eco2).gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(TOP.eco2).def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(ECO2_FINAL) \
	  $(call eco2_make,$(shell command -v $(FLOW_VIEWER))) run \
	  RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/picture.tcl) RUN_LOG_NAME_STEM=6_9_picture \
	  > $(ECO2_FINAL)/picture.log 2>&1 || { tail -n 30 $(ECO2_FINAL)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(ECO2_FINAL) \
	  $(call eco2_make,$(shell command -v $(FLOW_VIEWER))) run \
	  RUN_SCRIPT=$(abspath eco/picture.tcl) RUN_LOG_NAME_STEM=6_9_picture_eco2 \
	  ECO_CELLS=$(ECO2_FINAL)/spares_used.txt ECO_NAME=eco2 \
	  > $(ECO2_FINAL)/picture_eco2.log 2>&1 || { tail -n 30 $(ECO2_FINAL)/picture_eco2.log; exit 1; }
	grep -v '^  ' $(ECO2_FINAL)/eco.txt > $(ECO2_FINAL)/summary.txt
	cat $(ECO2_FINAL)/layout.txt $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),\
	  $(ECO2_FINAL)/timing_$(mode)_$(corner).txt)) >> $(ECO2_FINAL)/summary.txt
	@cat $(ECO2_FINAL)/summary.txt

.PHONY: eco2-final build-eco2 signoff-eco2
eco2-final: $(ECO2_FINAL)/$(TOP.eco2).def
build-eco2: eco2-src eco2-synth eco2-final

signoff-eco2: build-eco2
	$(SIGNOFF) run signoff/culiacan_mf-eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF)
include eco/eco2_tests.mk

# Own checks on the ECO top: the sign-off run's export of the ECO layout
# with the partitions' own, and the patched RTL for the four-state start.
# The scan check shifts the 12 chains at their release 2.0 lengths, since
# the spare flops that the ECO used stay outside them.
ECO2_OWN_CHECKS := own-scan-culiacan_mf own-xcheck-rtl own-xcheck-layout own-layout-culiacan_mf \
  $(addprefix own-sensor-timing-,$(OWN_MODES)) own-skew own-flat own-budget

ECO2_USED_FLOPS = $$(awk '$$7 == "used" && $$3 ~ /^DFF/ {print $$2}' $(ECO2_FINAL)/$(TOP.eco2)_spares.txt)

.PHONY: own-eco2 own-eco2-scan-fault
own-eco2: eco2-src
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO2_OWN_CHECKS) wrap-gates eco2-masks eco2-equiv OWN_FROM=signoff \
	  OWN_OUT=build/own/eco2 OWN_SIGNOFF.culiacan_mf=$(ECO2_SIGNOFF) OWN_RTL='$(sort $(wildcard $(ECO2_SRC)/rtl/*.v))' \
	  OWN_SCAN_UNSCANNED.culiacan_mf="$(OWN_SCAN_UNSCANNED.culiacan_mf) $(ECO2_USED_FLOPS)" \
	  WRAP_NETLIST=$(ECO2_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory -k eco2-masks-fault eco2-spare-map-fault eco2-equiv-fault own-eco2-scan-fault || status=1; \
	exit $$status

# The scan check of the ECO top with one used spare flop left off its list,
# which must fail
own-eco2-scan-fault:
	@if $(MAKE) --no-print-directory own-scan-culiacan_mf OWN_FROM=signoff OWN_OUT=build/own/eco2_fault \
	  OWN_SIGNOFF.culiacan_mf=$(ECO2_SIGNOFF) \
	  OWN_SCAN_UNSCANNED.culiacan_mf="$(OWN_SCAN_UNSCANNED.culiacan_mf) $$(echo $(ECO2_USED_FLOPS) | cut -d' ' -f2-)" \
	  > build/own/eco2_scan_fault.log 2>&1; then \
	  echo "FAIL scan fault: the ECO top passed with a used spare flop off the list"; exit 1; fi
	@grep '^FAIL scan culiacan_mf: .* outside the chains' build/own/eco2_scan_fault.log \
	  || { tail -n 20 build/own/eco2_scan_fault.log; exit 1; }
	@echo "PASS scan fault: the ECO top failed with a used spare flop off the list"

# Hand-off views come from the ECO top
HANDOFF_TOP_FINAL     := $(ECO2_FINAL)
HANDOFF_TOP_RESULTS   := $(ECO2_RESULTS)
HANDOFF_TOP_MAKE_ARGS := FLOW_VARIANT=$(ECO2_VARIANT) FLOW_OUT=$(ECO2_FINAL)

# Bench of the ECO's configuration on the patched copy, for CI
.PHONY: bench-eco2
bench-eco2: eco2-src
	$(SIGNOFF) run signoff/culiacan_mf-eco2.toml -j $(THREADS) --only lock,design,bench --out $(ECO2_SIGNOFF).bench

# Equivalence of the ECO top's routed netlist with the patched synthesis.
# Scan is held off, the scan outputs leave both copies, and the partitions'
# scan inputs are connected in the copy of the routed netlist as the
# synthesized netlist connects them (eco/equiv_copy.py).
ECO2_EQUIV := $(ECO2_DIR)/equiv
ECO2_BOX_PINS := $(addsuffix /scan_in,u_bank0 u_bank1 u_bank2 u_bank3 u_seq)

$(ECO2_EQUIV)/pass: $(ECO2_FINAL)/$(TOP.eco2).def $(ECO2_SYNTH)/$(TOP.eco2).v eco/equiv_copy.py tools/equiv_eco.tcl
	@echo "equivalence of the ECO top with the patched synthesis"
	@rm -f $@
	EQUIV_GOLDEN=$(ECO2_SYNTH)/$(TOP.eco2).v EQUIV_CANDIDATE=$(ECO2_FINAL)/$(TOP.eco2).v EQUIV_TOP=$(TOP.eco2) \
	  EQUIV_LIBS='$(EQUIV_LIBS) build/mf_bank/views/mf_bank_slow.lib build/mf_seq/views/mf_seq_slow.lib $(SENSOR_LIB)' \
	  EQUIV_CLOCKS='$(CLOCKS.eco2)' EQUIV_CONSTANTS='scan_en scan_mode' EQUIV_DROP_OUTPUTS=scan_out \
	  EQUIV_BOX_PINS='$(ECO2_BOX_PINS)' EQUIV_THREADS=4 EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_OUT=$(ECO2_EQUIV) \
	  tclsh tools/equiv_eco.tcl > $(ECO2_DIR)/equiv.log 2>&1 || { tail -n 30 $(ECO2_DIR)/equiv.log; exit 1; }
	@tail -n 5 $(ECO2_DIR)/equiv.log
	@touch $@

.PHONY: eco2-equiv
eco2-equiv: $(ECO2_EQUIV)/pass

# The same check with the release 2.0 routed top as the candidate, which
# lacks the change and must be found different
$(ECO2_DIR)/equiv_fault/pass: $(call flow_final,culiacan_mf)/culiacan_mf.def $(ECO2_SYNTH)/$(TOP.eco2).v eco/equiv_copy.py tools/equiv_eco.tcl
	@echo "equivalence of the release 2.0 top with the patched synthesis, which must fail"
	@rm -f $@
	@if EQUIV_GOLDEN=$(ECO2_SYNTH)/$(TOP.eco2).v EQUIV_CANDIDATE=$(call flow_final,culiacan_mf)/culiacan_mf.v EQUIV_TOP=$(TOP.eco2) \
	  EQUIV_LIBS='$(EQUIV_LIBS) build/mf_bank/views/mf_bank_slow.lib build/mf_seq/views/mf_seq_slow.lib $(SENSOR_LIB)' \
	  EQUIV_CLOCKS='$(CLOCKS.eco2)' EQUIV_CONSTANTS='scan_en scan_mode' EQUIV_DROP_OUTPUTS=scan_out \
	  EQUIV_BOX_PINS='$(ECO2_BOX_PINS)' EQUIV_THREADS=4 EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_OUT=$(ECO2_DIR)/equiv_fault \
	  tclsh tools/equiv_eco.tcl > $(ECO2_DIR)/equiv_fault.log 2>&1; then \
	  tail -n 5 $(ECO2_DIR)/equiv_fault.log; echo "FAIL equivalence fault: the release 2.0 top passed"; exit 1; fi
	@grep -q '^equivalence exit 1$$' $(ECO2_DIR)/equiv_fault.log \
	  || { tail -n 5 $(ECO2_DIR)/equiv_fault.log; echo "FAIL equivalence fault: the check ended without a difference"; exit 1; }
	@grep -i "verdict" $(ECO2_DIR)/equiv_fault.log | tail -n 1
	@echo "PASS equivalence fault: the release 2.0 top differs from the patched synthesis"
	@touch $@

.PHONY: eco2-equiv-fault
eco2-equiv-fault: $(ECO2_DIR)/equiv_fault/pass

# The spare map after the ECO, seen failing: a list of used spares that
# leaves one out, and a layout whose spare flop is on a gated clock
ECO2_FAULT_DIR := $(ECO2_DIR)/spare_fault

.PHONY: eco2-spare-map-fault
eco2-spare-map-fault: $(ECO2_FINAL)/$(TOP.eco2).def
	@rm -rf $(ECO2_FAULT_DIR) && mkdir -p $(ECO2_FAULT_DIR)
	grep -v '^spare_017_07 ' $(ECO2_FINAL)/spares_used.txt > $(ECO2_FAULT_DIR)/unlisted.txt
	@if $(call eco2_make) run RUN_SCRIPT=$(abspath eco/spare_map.tcl) RUN_LOG_NAME_STEM=6_9_spare_fault_unlisted \
	  FLOW_OUT=$(abspath $(ECO2_FAULT_DIR)) ECO_SPARES_USED=$(abspath $(ECO2_FAULT_DIR))/unlisted.txt \
	  ECO_SPARE_MAP=$(abspath $(ECO2_SPARE_MAP)) > $(ECO2_FAULT_DIR)/unlisted.log 2>&1; then \
	  echo "FAIL spare map fault: a used spare left off the list passed"; exit 1; fi
	@grep '^FAIL spare map' $(ECO2_FAULT_DIR)/unlisted.log || { tail -n 20 $(ECO2_FAULT_DIR)/unlisted.log; exit 1; }
	$(call eco2_make) run RUN_SCRIPT=$(abspath eco/spare_fault.tcl) RUN_LOG_NAME_STEM=6_9_spare_fault_layout \
	  ECO_FAULT_FLOP=spare_018_08 ECO_FAULT_GATE=u_status.u_skip_gate.u_icg \
	  ECO_LAYOUT=$(abspath $(ECO2_FAULT_DIR))/gated.odb > $(ECO2_FAULT_DIR)/layout.log 2>&1 \
	  || { tail -n 20 $(ECO2_FAULT_DIR)/layout.log; exit 1; }
	@if $(call eco2_make) run RUN_SCRIPT=$(abspath eco/spare_map.tcl) RUN_LOG_NAME_STEM=6_9_spare_fault_gated \
	  FLOW_OUT=$(abspath $(ECO2_FAULT_DIR)) ECO_SPARES_USED=$(ECO2_FINAL)/spares_used.txt \
	  ECO_LAYOUT=$(abspath $(ECO2_FAULT_DIR))/gated.odb \
	  ECO_SPARE_MAP=$(abspath $(ECO2_SPARE_MAP)) > $(ECO2_FAULT_DIR)/gated.log 2>&1; then \
	  echo "FAIL spare map fault: a spare flop on a gated clock passed"; exit 1; fi
	@grep '^FAIL spare map' $(ECO2_FAULT_DIR)/gated.log || { tail -n 20 $(ECO2_FAULT_DIR)/gated.log; exit 1; }
	@echo "PASS spare map fault: both faulty inputs failed"

# Masks that the ECO changed, from the release's GDS and the ECO's, with the
# held layers checked; the same comparison with M3 held must fail
ECO2_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
ECO2_HELD_GDS := V4 M5 V5 M6 V6 M7 V7

.PHONY: eco2-masks eco2-masks-fault
eco2-masks: $(ECO2_FINAL)/$(TOP.eco2).def
	$(FLOW_PYTHON) eco/gds_layers.py --was $(call flow_final,culiacan_mf)/culiacan_mf.gds --now $(ECO2_FINAL)/$(TOP.eco2).gds \
	  --layers $(ECO2_LYP) --held $(ECO2_HELD_GDS) --out $(ECO2_FINAL)/masks.txt

eco2-masks-fault: $(ECO2_FINAL)/$(TOP.eco2).def
	@if $(FLOW_PYTHON) eco/gds_layers.py --was $(call flow_final,culiacan_mf)/culiacan_mf.gds --now $(ECO2_FINAL)/$(TOP.eco2).gds \
	  --layers $(ECO2_LYP) --held M3 --out $(ECO2_DIR)/masks_fault.txt > $(ECO2_DIR)/masks_fault.log 2>&1; then \
	  echo "FAIL masks fault: the comparison passed with M3 held"; exit 1; fi
	@grep '^FAIL gds layers: held layer M3' $(ECO2_DIR)/masks_fault.log
	@echo "PASS masks fault: the comparison failed with M3 held"

# Spares used, with their distance to their loads, for the ECO's record
.PHONY: eco2-spares
eco2-spares: $(ECO2_FINAL)/$(TOP.eco2).def
	python3 eco/spare_loads.py --def $(ECO2_FINAL)/$(TOP.eco2).def --used $(ECO2_FINAL)/spares_used.txt \
	  | tee $(ECO2_FINAL)/spare_loads.txt
