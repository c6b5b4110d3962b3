# Hand-off views for chip integration, built from the routed levels

HANDOFF            ?= $(FLOW_BUILD)/handoff
HANDOFF_SCRIPTS    := $(FLOW_DIR)/handoff
HANDOFF_TOP        := culiacan_mf
HANDOFF_PARTITIONS := mf_bank mf_seq
HANDOFF_LEVELS     := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODES      := func shift
HANDOFF_PYTHON     ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA        ?= sta
HANDOFF_THREADS    ?= 4
HANDOFF_WORK       := $(HANDOFF)/work
HANDOFF_LOGS       := $(HANDOFF)/logs

# Kit and sensor files of each corner
HANDOFF_KIT_CORNER.slow    := SS
HANDOFF_KIT_CORNER.typical := TT
HANDOFF_KIT_CORNER.fast    := FF
HANDOFF_SENSOR_CORNER.slow    := ss
HANDOFF_SENSOR_CORNER.typical := tt
HANDOFF_SENSOR_CORNER.fast    := ff
HANDOFF_SENSOR_VIEWS := views/mf_sensor/mf_sensor.lef \
  $(foreach corner,$(HANDOFF_CORNERS),views/mf_sensor/mf_sensor_$(HANDOFF_SENSOR_CORNER.$(corner)).lib)

# The top's routed layout: its final folder, the flow's results folder and
# the flow variant that holds them. The release's own top is the default;
# an ECO sets these before this file is read.
HANDOFF_TOP_FINAL     ?= $(call flow_final,$(HANDOFF_TOP))
HANDOFF_TOP_RESULTS   ?= $(call flow_results,$(HANDOFF_TOP))
HANDOFF_TOP_MAKE_ARGS ?=

# The final files by the name that the layout rules give them
handoff_final = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_FINAL),$(call flow_final,$(1)))/$(1)

# A hand-off script in the stock flow's environment of a level: $(1) level,
# $(2) script, $(3) log name, $(4) settings. The logs stay out of the level's
# own log folder, whose run times the final stage sums up.
handoff_run = $(call flow_make,$(1),,final) $(HANDOFF_TOP_MAKE_ARGS) run RUN_SCRIPT=$(abspath $(HANDOFF_SCRIPTS)/$(2)) \
  RUN_LOG_NAME_STEM=$(3) LOG_DIR=$(abspath $(HANDOFF_LOGS)/layout) NUM_CORES=$(HANDOFF_THREADS) $(4) \
  > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(3).log; exit 1; }

# GDS
# The merged top must hold each partition once and leave empty only the
# cells that the chip fills: the sensor, which the analog team draws, and
# the kit's memories, which come as abstracts without layout.
HANDOFF_GDS_ABSTRACT := mf_sensor fakeram7_64x256 fakeregfile_128x64

$(HANDOFF)/gds/$(HANDOFF_TOP).gds: $(call handoff_final,$(HANDOFF_TOP)).def $(HANDOFF_SCRIPTS)/check_gds.py
	@echo "GDS of $(HANDOFF_TOP)"
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py $(call handoff_final,$(HANDOFF_TOP)).gds \
	  --top $(HANDOFF_TOP) --partitions $(HANDOFF_PARTITIONS) --abstract $(HANDOFF_GDS_ABSTRACT) \
	  --report $(HANDOFF_WORK)/gds_check.txt
	cp $(call handoff_final,$(HANDOFF_TOP)).gds $@

# LEF
# The top's abstract comes from its routed database, and its supply pins
# are held to the bump sites of the static drop analysis.
HANDOFF_SUPPLIES := VDD VSS VDD_SNS

$(HANDOFF)/lef/$(HANDOFF_TOP).lef: $(call handoff_final,$(HANDOFF_TOP)).def $(HANDOFF_SCRIPTS)/top_lef.tcl \
  scripts/check_views.py
	@echo "LEF of $(HANDOFF_TOP)"
	@mkdir -p $(dir $@) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call handoff_run,$(HANDOFF_TOP),top_lef.tcl,handoff_lef,\
	  HANDOFF_LEF=$(abspath $@).new HANDOFF_SUPPLIES='$(HANDOFF_SUPPLIES)')
	$(HANDOFF_PYTHON) scripts/check_views.py supply-pins $@.new --top $(HANDOFF_TOP) \
	  --bumps $(HANDOFF_TOP_FINAL)/power_sources.toml --layer M9 \
	  | tee $(HANDOFF_WORK)/supply_pins.txt
	mv $@.new $@

define handoff_partition_rules
$(HANDOFF)/lef/$(1).lef: $(FLOW_BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/lib/$(1)_$(corner).lib: $(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
)
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_rules,$(level))))

$(HANDOFF)/lef/%.lef: views/mf_sensor/%.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/lib/mf_sensor_%.lib: views/mf_sensor/mf_sensor_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Liberty of the top, one corner a session, with the partitions' views and
# the sensor's of the same corner
define handoff_liberty_rules
$(HANDOFF)/lib/$(HANDOFF_TOP)_$(1).lib: $(call handoff_final,$(HANDOFF_TOP)).def $(HANDOFF_SCRIPTS)/top_liberty.tcl \
  $(foreach level,$(HANDOFF_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_$(1).lib) \
  views/mf_sensor/mf_sensor_$(HANDOFF_SENSOR_CORNER.$(1)).lib $(PNR_VIEW_TCL)
	@echo "Liberty of $(HANDOFF_TOP), corner $(1)"
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$$(call handoff_run,$(HANDOFF_TOP),top_liberty.tcl,handoff_lib_$(1),\
	  FLOW_CORNER=$(1) HANDOFF_LIB=$(abspath $(HANDOFF))/lib/$(HANDOFF_TOP)_$(1).lib HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	  HANDOFF_VIEW_TCL=$(PNR_VIEW_TCL))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rules,$(corner))))

# Liberty against flat timing
# Each port of the top is timed twice at zero external delay, through the
# flat routed design and through the top's Liberty, and the two must agree
# within the tolerance in ps.
HANDOFF_TOLERANCE ?= 10

# Port checks beyond the tolerance that are reported without failing.
# None is listed. The model is written with each gate input timed alone, as
# flat timing does. At s_axil_arvalid the ECO's read-accept net drives two
# inputs of an AO32x1 (hold) and of an OA332x1 (setup), and timed as
# switching together these put 16.0 ps of hold and 21.0 ps of setup into
# the model at SS that flat timing does not see.
HANDOFF_WAIVED ?=

define handoff_compare_rules
$(HANDOFF)/compare_$(1).txt: $(HANDOFF)/lib/$(HANDOFF_TOP)_$(1).lib $(HANDOFF_SCRIPTS)/port_timing.tcl \
  $(HANDOFF_SCRIPTS)/compare_ports.py scripts/own/flat_load.tcl \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level)).def) constraints/$(HANDOFF_TOP)_func.sdc \
  $(call own_kit_libs,$(HANDOFF_KIT_CORNER.$(1)))
	@echo "Liberty of $(HANDOFF_TOP) against flat timing, corner $(1)"
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	HANDOFF_SIDE=flat HANDOFF_CORNER=$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	OWN_TOP=$(HANDOFF_TOP) OWN_TOP_NETLIST=$(call handoff_final,$(HANDOFF_TOP)).v \
	OWN_TOP_SPEF=$(call handoff_final,$(HANDOFF_TOP)).spef \
	OWN_PARTITIONS='$(foreach level,$(HANDOFF_PARTITIONS),$(level)=$(call handoff_final,$(level)).v=$(call handoff_final,$(level)).spef)' \
	OWN_LIBS='$(call own_kit_libs,$(HANDOFF_KIT_CORNER.$(1))) $(OWN_MACRO_LIBS) views/mf_sensor/mf_sensor_$(HANDOFF_SENSOR_CORNER.$(1)).lib' \
	HANDOFF_MODE_SDC=constraints/$(HANDOFF_TOP)_func.sdc HANDOFF_FLAT_LOAD=scripts/own/flat_load.tcl \
	HANDOFF_PORT_SDC=$(HANDOFF_TOP_RESULTS)/6_final.sdc \
	$(HANDOFF_STA) -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/port_timing.tcl \
	  > $(HANDOFF_LOGS)/compare_flat_$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/compare_flat_$(1).log; exit 1; }
	HANDOFF_SIDE=model HANDOFF_CORNER=$(1) HANDOFF_WORK=$(HANDOFF_WORK) OWN_TOP=$(HANDOFF_TOP) \
	HANDOFF_MODEL=$(HANDOFF)/lib/$(HANDOFF_TOP)_$(1).lib \
	$(HANDOFF_STA) -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/port_timing.tcl \
	  > $(HANDOFF_LOGS)/compare_model_$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/compare_model_$(1).log; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/compare_ports.py --corner $(1) --tolerance $(HANDOFF_TOLERANCE) \
	  --flat $(HANDOFF_WORK)/ports_flat_$(1).txt --model $(HANDOFF_WORK)/ports_model_$(1).txt \
	  --waive $(HANDOFF_WAIVED) \
	  --out $$@.new
	mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare_rules,$(corner))))

# Netlists, parasitics and constraints
# The constraints of each grade stand alone: the line that reads the grade's
# period from constraints/grade.tcl becomes that period.
handoff_sdc = sed 's|^source \[file join \[file dirname \[info script\]\] grade.tcl\]$$|set mf_period '"$$(MF_GRADE=$(1) tclsh <<< 'source constraints/grade.tcl; puts $$mf_period')"'  ;\# speed grade $(1)|' $(2)
# The kit's extraction rules hold one RC corner, so every corner's SPEF
# name links to the one extraction of the level.
define handoff_level_rules
$(HANDOFF)/netlist/$(1).v: $(call handoff_final,$(1)).def
	@mkdir -p $$(dir $$@)
	cp $(call handoff_final,$(1)).v $$@

$(HANDOFF)/spef/$(1).spef: $(call handoff_final,$(1)).def
	@mkdir -p $$(dir $$@)
	cp $(call handoff_final,$(1)).spef $$@
	$$(foreach corner,$(HANDOFF_CORNERS),ln -sfn $(1).spef $(HANDOFF)/spef/$(1)_$$(corner).spef;)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/sdc/$(1)_$(mode).sdc: constraints/$(1)_$(mode).sdc constraints/grade.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_sdc,1000,$$<) > $$@

$(HANDOFF)/sdc/$(1)_$(mode)_1100.sdc: constraints/$(1)_$(mode).sdc constraints/grade.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_sdc,1100,$$<) > $$@
)

$(HANDOFF)/spares/$(1)_spares.txt: $(call handoff_final,$(1)).def
	@mkdir -p $$(dir $$@)
	cp $(call handoff_final,$(1))_spares.txt $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

HANDOFF_VIEWS := $(HANDOFF)/gds/$(HANDOFF_TOP).gds \
  $(foreach level,$(HANDOFF_LEVELS) mf_sensor,$(HANDOFF)/lef/$(level).lef) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/mf_sensor_$(HANDOFF_SENSOR_CORNER.$(corner)).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/spef/$(level).spef) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc \
    $(HANDOFF)/sdc/$(level)_$(mode)_1100.sdc)) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/spares/$(level)_spares.txt)
HANDOFF_COMPARE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/compare_$(corner).txt)

# View check
# check-views-fault runs the view check on a copy with one view removed, one
# renamed and a spare map that names a cell the netlist lacks, the supply
# pin check on a top LEF with VDD_SNS moved off its bump, and the GDS check
# on a top with an empty partition and an empty spare cell. It passes only when each check fails as it should.
handoff_check = $(HANDOFF_PYTHON) scripts/check_views.py views $(1) --top $(HANDOFF_TOP) \
  --partitions $(HANDOFF_PARTITIONS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) $(addsuffix _1100,$(HANDOFF_MODES))
HANDOFF_FAULT ?= $(FLOW_BUILD)/handoff_fault

.PHONY: handoff check-views check-views-fault
handoff: $(HANDOFF_VIEWS) $(HANDOFF_COMPARE)
	$(call handoff_check,$(HANDOFF)) | tee $(HANDOFF_WORK)/check_views.txt

check-views:
	$(call handoff_check,$(HANDOFF))

check-views-fault:
	rm -rf $(HANDOFF_FAULT)
	cp -al $(HANDOFF) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/lib/$(HANDOFF_TOP)_typical.lib
	sed 's/^MACRO mf_seq$$/MACRO mf_seq_copy/; s/^END mf_seq$$/END mf_seq_copy/' \
	  $(HANDOFF)/lef/mf_seq.lef > $(HANDOFF_FAULT)/lef/mf_seq.lef.new
	mv $(HANDOFF_FAULT)/lef/mf_seq.lef.new $(HANDOFF_FAULT)/lef/mf_seq.lef
	rm $(HANDOFF_FAULT)/spares/mf_bank_spares.txt
	sed '0,/ spare_/s/ spare_/ spare_lost_/' $(HANDOFF)/spares/mf_bank_spares.txt > $(HANDOFF_FAULT)/spares/mf_bank_spares.txt
	if $(call handoff_check,$(HANDOFF_FAULT)) > $(HANDOFF_FAULT)/check_views.txt; then \
	  cat $(HANDOFF_FAULT)/check_views.txt; echo "FAIL the view check passed a faulted set"; exit 1; fi
	cat $(HANDOFF_FAULT)/check_views.txt
	grep -q "FAIL missing .*lib/$(HANDOFF_TOP)_typical.lib" $(HANDOFF_FAULT)/check_views.txt
	grep -q "FAIL .*lef/mf_seq.lef" $(HANDOFF_FAULT)/check_views.txt
	grep -q "FAIL .*spares/mf_bank_spares.txt: .*spare_lost_" $(HANDOFF_FAULT)/check_views.txt
	sed '/PIN VDD_SNS/,/END VDD_SNS/ s/RECT .*/RECT 205.38 1.071 206.98 258.669 ;/' \
	  $(HANDOFF)/lef/$(HANDOFF_TOP).lef > $(HANDOFF_FAULT)/lef/$(HANDOFF_TOP).lef.new
	mv $(HANDOFF_FAULT)/lef/$(HANDOFF_TOP).lef.new $(HANDOFF_FAULT)/lef/$(HANDOFF_TOP).lef
	if $(HANDOFF_PYTHON) scripts/check_views.py supply-pins $(HANDOFF_FAULT)/lef/$(HANDOFF_TOP).lef \
	  --top $(HANDOFF_TOP) --bumps $(HANDOFF_TOP_FINAL)/power_sources.toml --layer M9 \
	  > $(HANDOFF_FAULT)/supply_pins.txt; then \
	  cat $(HANDOFF_FAULT)/supply_pins.txt; echo "FAIL the supply pin check passed a moved pin"; exit 1; fi
	cat $(HANDOFF_FAULT)/supply_pins.txt
	grep -q "FAIL VDD_SNS bump feed point" $(HANDOFF_FAULT)/supply_pins.txt
	$(HANDOFF_PYTHON) tests/cases/handoff_bad_gds.py $(HANDOFF_FAULT)/bad.gds
	if $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check_gds.py $(HANDOFF_FAULT)/bad.gds --top $(HANDOFF_TOP) \
	  --partitions $(HANDOFF_PARTITIONS) --abstract $(HANDOFF_GDS_ABSTRACT) \
	  --report $(HANDOFF_FAULT)/gds_check.txt > /dev/null; then \
	  cat $(HANDOFF_FAULT)/gds_check.txt; echo "FAIL the GDS check passed a faulted top"; exit 1; fi
	cat $(HANDOFF_FAULT)/gds_check.txt
	grep -q "FAIL partition mf_bank is empty" $(HANDOFF_FAULT)/gds_check.txt
	grep -q "FAIL cell mf_spare is referenced and empty" $(HANDOFF_FAULT)/gds_check.txt
	@echo "PASS the view, supply pin and GDS checks failed on the faulted set"
