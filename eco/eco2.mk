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
