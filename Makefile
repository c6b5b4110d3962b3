# Culiacan-MF build: synthesis, equivalence, layout and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

LEVELS    := mf_bank mf_seq culiacan_mf

# Speed grade that synthesis and layout close (constraints/grade.tcl). The
# layouts are built for 1.1 GHz and signed off at 1.0 and 1.1 GHz.
GRADE     ?= 1100
HASH_WAYS ?= 2
THREADS   ?= 8

include tools/tools.mk
include scripts/own/own.mk

FLOW_HOME       ?= /opt/orfs/flow
SIGNOFF         ?= signoff
SIGNOFF_SDC_DIR := /opt/signoff

# Libraries
# Slow corner only. RVT and LVT covered the 1 ns clock with no SLVT. At
# 909 ps the estimate missed by 64 ps (mf_seq) and 86 ps (mf_bank) on them,
# and by 37 and 67 ps with SLVT, at 3.6% and 11.9% of the cells against the
# specification's 35%. Equivalence reads all three.
SYNTH_VT  ?= RVT LVT SLVT
KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs   = $(foreach vt,$(1),\
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
STD_LIBS   := $(call kit_libs,$(SYNTH_VT))
EQUIV_LIBS := $(call kit_libs,RVT LVT SLVT)
RAM_LIB    := $(KIT_LIB)/fakeram7_64x256.lib
RF_LIB     := $(KIT_LIB)/fakeregfile_128x64.lib
SENSOR_LIB := views/mf_sensor/mf_sensor_ss.lib

# Sources by level
WRAPPER_RTL := $(addprefix rtl/,mf_clock_gate.v mf_clock_mux.v mf_pulse_sync.v \
  mf_reset_sync.v mf_rf_128x64.v mf_sram_64x256.v mf_sync.v)
ALL_RTL     := $(sort $(wildcard rtl/*.v))

TOP.mf_bank        := mf_bank
RTL.mf_bank        := $(sort $(wildcard rtl/mf_bank.v rtl/mf_bank_*.v) $(WRAPPER_RTL))
MACRO_LIBS.mf_bank := $(RAM_LIB) $(RF_LIB)
PARAMS.mf_bank     := HASH_WAYS=$(HASH_WAYS)
RESETS.mf_bank     := rst_n
CLOCKS.mf_bank     := clk

TOP.mf_seq        := mf_seq
RTL.mf_seq        := $(sort $(wildcard rtl/mf_seq.v rtl/mf_seq_*.v) $(WRAPPER_RTL))
MACRO_LIBS.mf_seq := $(RAM_LIB)
RESETS.mf_seq     := rst_n
CLOCKS.mf_seq     := clk

# The top reads the partitions' own files only for their ports
TOP.culiacan_mf        := culiacan_mf
RTL.culiacan_mf        := $(filter-out rtl/mf_bank_%.v rtl/mf_seq_%.v,$(ALL_RTL))
BLACKBOXES.culiacan_mf := mf_bank mf_seq
MACRO_LIBS.culiacan_mf := $(SENSOR_LIB)
RESETS.culiacan_mf     := rst_n axil_rst_n
CLOCKS.culiacan_mf     := clk axil_clk

# Settings common to every level
# A level built with other hash ways than planned gets folders of its own.
ways_suffix = $(if $(filter-out HASH_WAYS=2,$(filter HASH_WAYS=%,$(PARAMS.$(1)))),_ways$(HASH_WAYS))
$(foreach level,$(LEVELS),\
  $(eval SDC.$(level) := constraints/$(level)_func.sdc)\
  $(eval SCAN_HOLD.$(level) := scan_en=0)\
  $(eval SCAN_OUTPUTS.$(level) := scan_out)\
  $(eval SYNTH_DIR.$(level) := build/$(level)/synth$(call ways_suffix,$(level)))\
  $(eval STAMPS.$(level) := build/$(level)/stamps$(call ways_suffix,$(level)))\
  $(eval SYNTH_NETLIST.$(level) := $(SYNTH_DIR.$(level))/$(TOP.$(level)).v))

include flow/flow.mk
include flow/handoff.mk

# Layout results, unless the flow names its own
$(foreach level,$(LEVELS),\
  $(eval PLACE_NETLIST.$(level) ?= $(or $(FLOW_BUILD),build)/$(level)/place/$(level).v)\
  $(eval PLACE_DEF.$(level) ?= $(or $(FLOW_BUILD),build)/$(level)/place/$(level).def))

# The netlist that equivalence proves: the placed one for the partition that
# CI places, the synthesized one elsewhere
EQUIV_STAGE.mf_bank     ?= place
EQUIV_STAGE.mf_seq      ?= synth
EQUIV_STAGE.culiacan_mf ?= synth
EQUIV_WALL_S            ?= 900

# Content stamps
# A stage reruns when the hash of its inputs changes, never on file dates.
# $(1) stamp, $(2) words that count, $(3) files that count.
stamp = mkdir -p $(dir $(1)) \
  && { printf '%s\n' '$(strip $(2))'; sha256sum /dev/null $(3); } | sha256sum > $(1).new \
  && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

.PHONY: FORCE
FORCE:

# Synthesis
define synth_rules
$(STAMPS.$(1))/synth.sha256: FORCE
	@$$(call stamp,$$@,$$(SYNTH_VERSION) $$(SYNTH_VT) $$(PARAMS.$(1)) $$(BLACKBOXES.$(1)) $$(RESETS.$(1)) $$(GRADE),\
	  $$(RTL.$(1)) $$(SDC.$(1)) constraints/grade.tcl $$(STD_LIBS) $$(MACRO_LIBS.$(1)) $$(SIGNOFF_SDC_DIR)/sdc.tcl tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR.$(1))/$(TOP.$(1)).v: $(STAMPS.$(1))/synth.sha256
	@echo "synthesis of $(1)"
	$$(call synthesize,$(1),$(SYNTH_DIR.$(1)))

.PHONY: synth-$(1)
synth-$(1): $(SYNTH_DIR.$(1))/$(TOP.$(1)).v
	@scripts/synth_counts.sh $(SYNTH_DIR.$(1))/counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth counts
synth: $(addprefix synth-,$(LEVELS))

counts:
	@scripts/synth_counts.sh $(filter-out %.tmp/counts.txt,$(wildcard $(foreach level,$(LEVELS),build/$(level)/synth*/counts.txt)))

# Equivalence
define equiv_rules
$(if $(filter place,$(EQUIV_STAGE.$(1))),\
  $(eval EQUIV_NETLIST.$(1) := $(PLACE_NETLIST.$(1)))\
  $(eval EQUIV_AFTER.$(1) := place-$(1) $(SYNTH_DIR.$(1))/$(TOP.$(1)).v)\
  $(eval EQUIV_KIND.$(1) := scan),\
  $(eval EQUIV_NETLIST.$(1) := $(SYNTH_DIR.$(1))/$(TOP.$(1)).v)\
  $(eval EQUIV_AFTER.$(1) := $(SYNTH_DIR.$(1))/$(TOP.$(1)).v))

$(STAMPS.$(1))/equiv.sha256: $(EQUIV_AFTER.$(1)) FORCE
	@$$(call stamp,$$@,$$(EQUIV_VERSION) $$(EQUIV_STAGE.$(1)) $$(PARAMS.$(1)) $$(EQUIV_WALL_S),\
	  $$(EQUIV_NETLIST.$(1)) $$(RTL.$(1)) $$(EQUIV_LIBS) $$(MACRO_LIBS.$(1)) tools/equiv.tcl tools/tools.mk)

$(STAMPS.$(1))/equiv.pass: $(STAMPS.$(1))/equiv.sha256
	@echo "equivalence of $(1), $(EQUIV_STAGE.$(1)) netlist"
	@rm -f $$@
	$$(call prove_equivalent,$(1),$(EQUIV_NETLIST.$(1)),build/$(1)/equiv,$(EQUIV_KIND.$(1)))
	@touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(STAMPS.$(1))/equiv.pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(LEVELS))

# Sign-off runs
# Early checks judge the placed DEF where the flow has written one, and the
# synthesized netlist otherwise.
SIGNOFF_INPUTS = $(wildcard design.json) $(shell find signoff designs constraints views -type f -not -name '*.pyc' 2>/dev/null | sort)

define early_rules
EARLY_INPUT.$(1) = $$(if $$(wildcard $(PLACE_DEF.$(1))),$(PLACE_DEF.$(1)),$(SYNTH_DIR.$(1))/$(TOP.$(1)).v)

$(STAMPS.$(1))/early.sha256: $$(EARLY_INPUT.$(1)) FORCE
	@$$(call stamp,$$@,$$(shell $(SIGNOFF) --version) $$(EARLY_INPUT.$(1)),\
	  $$(EARLY_INPUT.$(1)) $$(SIGNOFF_INPUTS))

$(STAMPS.$(1))/early.pass: $(STAMPS.$(1))/early.sha256
	@echo "early sign-off of $(1) on $$(EARLY_INPUT.$(1))"
	@rm -f $$@
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --early $$(EARLY_INPUT.$(1)) --out build/signoff/$(1).early
	@touch $$@

.PHONY: early-$(1)
early-$(1): $(STAMPS.$(1))/early.pass
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

.PHONY: early bench
early: $(addprefix early-,$(LEVELS))

BENCH_INPUTS = $(wildcard design.json) $(shell find rtl tb model models designs signoff tests views -type f -not -name '*.pyc' 2>/dev/null | sort)

build/stamps/bench.sha256: FORCE
	@$(call stamp,$@,$(shell $(SIGNOFF) --version),$(BENCH_INPUTS))

build/stamps/bench.pass: build/stamps/bench.sha256
	@rm -f $@
	$(SIGNOFF) run signoff/culiacan_mf.toml -j $(THREADS) --only lock,design,bench --out build/signoff/culiacan_mf.bench
	@touch $@

bench: build/stamps/bench.pass

# Mutants of the top's RTL against the same bench
build/stamps/mutants.pass: build/stamps/bench.sha256
	@rm -f $@
	$(SIGNOFF) run signoff/culiacan_mf.toml -j $(THREADS) --only mutants --out build/signoff/culiacan_mf.mutants
	@touch $@

.PHONY: mutants
mutants: build/stamps/mutants.pass

# Line and branch coverage of each level's RTL under its bench
define coverage_rules
.PHONY: coverage-$(1)
coverage-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) --only coverage --out build/signoff/$(1).coverage
endef
$(foreach level,$(LEVELS),$(eval $(call coverage_rules,$(level))))

.PHONY: coverage
coverage: $(addprefix coverage-,$(LEVELS))

# Sign-off configurations of both grades, read without running a check
.PHONY: validate
validate:
	@for config in $(foreach level,$(LEVELS),signoff/$(level).toml signoff/$(level)-1100.toml); do \
	  echo "$$config"; $(SIGNOFF) validate $$config || exit 1; \
	done

# Whole sign-off runs
# Each level is built to GDS, the partitions with their hand-off views, and
# then judged at both speed grades: LEVEL.toml at 1.0 GHz and
# LEVEL-1100.toml at 1.1 GHz, on the same layout. The partitions come first,
# since the top reads their views and layouts. The two partitions are built
# side by side, and the top is built while the partitions' runs go on. The
# two grades of a level are judged side by side, each on half the threads.
# The partitions' runs call the command directly, so that they leave the
# build's stamps to the top's build. The project's own checks follow the
# top's runs, at both grades. SIGNOFF_FLAGS adds options such as --record.
# Every level is run even when one fails, and the target fails if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_BUILD.mf_bank     = final-mf_bank views-mf_bank
SIGNOFF_BUILD.mf_seq      = final-mf_seq views-mf_seq
SIGNOFF_BUILD.culiacan_mf = final-culiacan_mf
SIGNOFF_PAIR_THREADS     := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

define signoff_rules
.PHONY: build-$(1) signoff-$(1) signoff-$(1)-1100
build-$(1): $$(SIGNOFF_BUILD.$(1))

signoff-$(1): build-$(1)
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)

signoff-$(1)-1100: build-$(1)
	$(SIGNOFF) run signoff/$(1)-1100.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)-1100
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# Both grades of level $$level side by side, each into its own log
signoff_pair = $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_PAIR_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$$level > build/signoff/$$level.log 2>&1 & first=$$!; \
	$(SIGNOFF) run signoff/$$level-1100.toml -j $(SIGNOFF_PAIR_THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$$level-1100 > build/signoff/$$level-1100.log 2>&1 || status=1; \
	wait $$first || status=1; \
	tail -n 4 build/signoff/$$level.log build/signoff/$$level-1100.log

.PHONY: signoff
signoff:
	@status=0; mkdir -p build/signoff; \
	$(MAKE) --no-print-directory -j 2 build-mf_bank build-mf_seq || status=1; \
	$(MAKE) --no-print-directory build-culiacan_mf > build/signoff/build-culiacan_mf.log 2>&1 & top=$$!; \
	for level in mf_bank mf_seq; do \
	  $(signoff_pair); \
	done; \
	wait $$top || { status=1; tail -n 30 build/signoff/build-culiacan_mf.log; }; \
	level=culiacan_mf; $(signoff_pair); \
	$(MAKE) --no-print-directory -k own OWN_FROM=signoff OWN_THREADS=$(SIGNOFF_PAIR_THREADS) \
	  > build/signoff/own.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory -k own OWN_FROM=signoff OWN_GRADE=1100 OWN_THREADS=$(SIGNOFF_PAIR_THREADS) \
	  > build/signoff/own-1100.log 2>&1 || status=1; \
	wait $$own || status=1; \
	cat build/signoff/own.log build/signoff/own-1100.log; \
	exit $$status

# Continuous integration
.PHONY: ci
ci:
	@scripts/ci.sh

# Two builds of one commit, compared byte for byte (OTHER_BUILD=folder)
.PHONY: compare-builds
compare-builds:
	scripts/compare_builds.sh build $(OTHER_BUILD)

# Power breakdown of the sign-off power runs (POWER_RUNS=folder of the runs)
POWER_RUNS   ?= build/signoff
POWER_LEVELS ?= $(LEVELS)
power_limits  = signoff/$(firstword $(subst -, ,$(1))).limits.toml

build/power/%.tsv: $(POWER_RUNS)/%/power/instances.tsv scripts/power_breakdown.tcl
	@mkdir -p $(@D)
	POWER_RUN=$(abspath $(POWER_RUNS)/$*) POWER_TABLE=$(abspath $@) \
	  $(OWN_OPENROAD) -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > build/power/$*.log 2>&1 \
	  || { tail -n 5 build/power/$*.log; exit 1; }

build/power/%.txt: build/power/%.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $< --limits $(call power_limits,$*) --report $(POWER_RUNS)/$*/report.json \
	  $(if $(filter culiacan_mf%,$*),--partition mf_bank=$(POWER_RUNS)/mf_bank/report.json \
	  --partition mf_seq=$(POWER_RUNS)/mf_seq/report.json) > $@

.PRECIOUS: build/power/%.tsv
.PHONY: power-breakdown
power-breakdown: $(POWER_LEVELS:%=build/power/%.txt)
	@cat $^
