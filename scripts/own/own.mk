# Checks of our own beside the sign-off command

include tools/sim_checks.mk

FLOW_HOME   ?= /opt/orfs/flow

# Speed grade of the timing checks (constraints/grade.tcl). The 1.1 GHz
# checks write beside the 1.0 GHz ones.
OWN_GRADE   ?= 1000
OWN_OUT     := build/own$(if $(filter-out 1000,$(OWN_GRADE)),-$(OWN_GRADE))
OWN_SCRIPTS := scripts/own
OWN_THREADS ?= 4
OWN_PYTHON  ?= python3
OWN_OPENROAD ?= openroad
OWN_STA     ?= sta

OWN_KIT     := $(FLOW_HOME)/platforms/asap7
OWN_KIT_LIB := $(OWN_KIT)/lib/NLDM
OWN_KIT_LEF := $(OWN_KIT)/lef
OWN_CELLS   := $(OWN_OUT)/cells

OWN_PARTITIONS := mf_bank mf_seq
OWN_TOP        := culiacan_mf
OWN_MODES      := func shift
OWN_CORNERS    := slow fast
OWN_KIT_CORNER.slow := SS
OWN_KIT_CORNER.fast := FF
OWN_SENSOR_VIEW.slow := views/mf_sensor/mf_sensor_ss.lib
OWN_SENSOR_VIEW.fast := views/mf_sensor/mf_sensor_ff.lib

OWN_MODELS.mf_bank      := models/fakeram7_64x256.v models/fakeregfile_128x64.v
OWN_MODELS.mf_seq       := models/fakeram7_64x256.v
OWN_MODELS.culiacan_mf  := tb/mf_sensor_pkg.sv views/mf_sensor/mf_sensor.v \
  models/fakeram7_64x256.v models/fakeregfile_128x64.v
OWN_SCAN_CLOCKS.mf_bank      := clk
OWN_SCAN_CLOCKS.mf_seq       := clk
OWN_SCAN_CLOCKS.culiacan_mf  := clk axil_clk
# The top's chains of one clock must stay within 10% of their mean length,
# so that no chain sets the test time far above the others
OWN_SCAN_BALANCE.culiacan_mf := 10

own_kit_libs = $(foreach vt,RVT LVT SLVT,\
  $(OWN_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(OWN_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
own_seq_libs = $(foreach vt,RVT LVT SLVT,$(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Registers and clock gates of the kit, with the gate's rise kept in shift
# The kit's clock gate has a default CLK to GCLK arc, which alone carries
# the rise, beside a falling arc under (ENA) + (!ENA * SE). With scan_en
# held at 1 that condition is true, the timer drops the default arc and
# every register behind a gate sees only the falling edge of clk. Our copy
# leaves that condition out, which changes nothing where the enable is free.
OWN_LIBERTY := $(OWN_OUT)/liberty
$(OWN_LIBERTY)/%.lib: $(OWN_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	awk '/^[ \t]*cell[ \t]*\(/ { gate = ($$0 ~ /ICG/) } \
	  gate && previous ~ /combinational_fall/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next } \
	  { previous = $$0; print }' $< > $@.part
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $< ) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.part) \
	  || { echo "FAIL liberty: no clock gate condition left out of $<"; exit 1; }
	@mv $@.part $@

OWN_MACRO_LIBS := $(OWN_KIT_LIB)/fakeram7_64x256.lib $(OWN_KIT_LIB)/fakeregfile_128x64.lib
OWN_LEFS := $(OWN_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(OWN_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(OWN_KIT_LEF)/fakeram7_64x256.lef $(OWN_KIT_LEF)/fakeregfile_128x64.lef

# Layout of each level
# The sign-off run's export comes first, then the flow's routed result, and
# the placed one until either exists. OWN_FROM (signoff, final or place)
# picks one for every level.
# OWN_SIGNOFF.LEVEL names another output folder of the sign-off command.
OWN_FROM ?=
own_signoff = $(or $(OWN_SIGNOFF.$(1)),build/signoff/$(1))
own_pick = $(firstword $(wildcard $(1)) $(lastword $(1)))
own_candidates = $(if $(filter signoff,$(OWN_FROM)),$(call own_signoff,$(1))/layout/final.$(2),\
  $(if $(filter final,$(OWN_FROM)),build/$(1)/final/$(1).$(2),\
  $(if $(filter place,$(OWN_FROM)),build/$(1)/place/$(1).$(2),\
  $(call own_signoff,$(1))/layout/final.$(2) build/$(1)/final/$(1).$(2) build/$(1)/place/$(1).$(2))))
own_netlist = $(call own_pick,$(call own_candidates,$(1),v))
own_def     = $(call own_pick,$(call own_candidates,$(1),def))
# Parasitics that belong to the chosen netlist, or nothing. The sign-off
# run names its extractions by the kit corner (SS.spef, FF.spef).
own_spef = $(firstword $(wildcard $(if $(findstring /layout/final.v,$(call own_netlist,$(1))),\
  $(call own_signoff,$(1))/parasitics/$(OWN_KIT_CORNER.$(2)).spef,\
  $(if $(findstring /final/,$(call own_netlist,$(1))),build/$(1)/final/$(1).spef))))
# Liberty view of a partition for the top's own timing
own_view = $(call own_pick,build/$(1)/views/$(1)_$(2).lib build/$(1)/abstract/$(1)_$(2).lib)
own_lef  = $(call own_pick,build/$(1)/views/$(1).lef build/$(1)/abstract/$(1).lef)

.PHONY: own own-scan own-xcheck own-layout own-loop own-skew own-flat own-dr1 own-cells

own: own-scan own-xcheck own-layout own-loop own-skew own-flat own-budget own-dr1 skips-unit \
  wrap-unit wrap-gates wrap-unit-fault copy-unit

# Run-time copy of the kit's cell models for every threshold
own-cells:
	@$(OWN_PYTHON) $(OWN_SCRIPTS)/cell_models.py --kit $(OWN_KIT)/verilog/stdcell --out $(OWN_CELLS)

# Scan shift through every chain, at each partition and on the assembled top
# OWN_SCAN_DROP lists chains to expect one flop short, which must then fail.
# OWN_SCAN_UNSCANNED.LEVEL lists the flops that stay outside the chains:
# the reset synchronizers and the droop alert's catcher. Every other flop of
# the level must be in a chain, apart from unused spares.
OWN_SCAN_DROP ?=
OWN_SCAN_UNSCANNED.culiacan_mf ?= u_reset_ctrl.u_*_sync.stage* u_sensor_if.u_droop_sync.caught*

define own_scan_rules
.PHONY: own-scan-$(1)
own-scan-$(1): own-cells
	@mkdir -p $(OWN_OUT)/scan/$(1)
	@echo "scan shift of $(1) from $(call own_netlist,$(1))"
	$(OWN_PYTHON) $(OWN_SCRIPTS)/scan_check.py --level $(1) --netlist $(call own_netlist,$(1)) \
	  $(if $(filter $(OWN_TOP),$(1)),$(foreach partition,$(OWN_PARTITIONS),--partition $(partition)=$(call own_netlist,$(partition)))) \
	  --clocks $(OWN_SCAN_CLOCKS.$(1)) $(if $(OWN_SCAN_BALANCE.$(1)),--balance $(OWN_SCAN_BALANCE.$(1))) \
	  --cells $(OWN_CELLS) --models $(OWN_MODELS.$(1)) \
	  --bench tb/scan/scan_tb.sv --out $(OWN_OUT)/scan/$(1) $(foreach chain,$(OWN_SCAN_DROP),--drop-flop $(chain)) \
	  $(foreach pattern,$(OWN_SCAN_UNSCANNED.$(1)),--unscanned '$(pattern)') \
	  --simulate '$(OWN_SIM_NETLIST)' 2>&1 | tee $(OWN_OUT)/scan/$(1).log
endef
$(foreach level,$(OWN_PARTITIONS) $(OWN_TOP),$(eval $(call own_scan_rules,$(level))))

# Chains of either clock edge in a small netlist of kit cells
.PHONY: own-scan-edges
own-scan-edges: own-cells
	@mkdir -p $(OWN_OUT)/scan/scan_edges
	$(OWN_PYTHON) $(OWN_SCRIPTS)/scan_check.py --level scan_edges --netlist tests/cases/scan_edges.v \
	  --clocks clk --cells $(OWN_CELLS) --bench tb/scan/scan_tb.sv --out $(OWN_OUT)/scan/scan_edges \
	  $(foreach chain,$(OWN_SCAN_DROP),--drop-flop $(chain)) \
	  --simulate '$(OWN_SIM_NETLIST)' 2>&1 | tee $(OWN_OUT)/scan/scan_edges.log

own-scan: own-scan-edges $(addprefix own-scan-,$(OWN_PARTITIONS) $(OWN_TOP))

# Four-state start of the top: RTL, synthesized and layout netlists
OWN_RTL := $(sort $(wildcard rtl/*.v))
OWN_XCHECK_FILES.rtl := tb/mf_sensor_pkg.sv views/mf_sensor/mf_sensor.v \
  models/asap7_cells.v models/fakeram7_64x256.v models/fakeregfile_128x64.v $(OWN_RTL)
OWN_XCHECK_NETLISTS.synth := $(foreach level,$(OWN_PARTITIONS) $(OWN_TOP),build/$(level)/synth/$(level).v)
OWN_XCHECK_NETLISTS.layout := $(foreach level,$(OWN_PARTITIONS) $(OWN_TOP),$(call own_netlist,$(level)))

.PHONY: own-xcheck-rtl
own-xcheck-rtl:
	@mkdir -p $(OWN_OUT)/xcheck/rtl
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "xcheck rtl" --top xcheck_tb \
	  --files $(OWN_XCHECK_FILES.rtl) tb/xcheck/xcheck_tb.sv --expect "XCHECK PASS" \
	  --out $(OWN_OUT)/xcheck/rtl --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(OWN_OUT)/xcheck/rtl.log

define own_xcheck_rules
.PHONY: own-xcheck-$(1)
own-xcheck-$(1): own-cells
	@mkdir -p $(OWN_OUT)/xcheck/$(1)
	@echo "four-state start of $(OWN_XCHECK_NETLISTS.$(1))"
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "xcheck $(1)" --top xcheck_tb \
	  --files $$(wildcard $(OWN_CELLS)/*.v) $(OWN_MODELS.$(OWN_TOP)) $(OWN_XCHECK_NETLISTS.$(1)) \
	  tb/xcheck/xcheck_tb.sv --expect "XCHECK PASS" \
	  --out $(OWN_OUT)/xcheck/$(1) --simulate '$(OWN_SIM_NETLIST)' 2>&1 | tee $(OWN_OUT)/xcheck/$(1).log
endef
$(foreach stage,synth layout,$(eval $(call own_xcheck_rules,$(stage))))

own-xcheck: own-xcheck-rtl own-xcheck-synth own-xcheck-layout

# Floorplan targets on each level's layout, and the sensor in the top's timing
define own_layout_rules
.PHONY: own-layout-$(1)
own-layout-$(1):
	@mkdir -p $(OWN_OUT)/layout
	OWN_LEVEL=$(1) OWN_KIND=$(if $(filter $(OWN_TOP),$(1)),top,partition) OWN_DEF=$(call own_def,$(1)) \
	OWN_LEFS='$(OWN_LEFS) $(if $(filter $(OWN_TOP),$(1)),$(foreach partition,$(OWN_PARTITIONS),$(call own_lef,$(partition))) views/mf_sensor/mf_sensor.lef)' \
	OWN_SENSOR_MASTER=mf_sensor \
	$(OWN_OPENROAD) -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/layout.tcl 2>&1 \
	  | grep -v -E '^\[(INFO|WARNING)' | tee $(OWN_OUT)/layout/$(1).log
endef
$(foreach level,$(OWN_PARTITIONS) $(OWN_TOP),$(eval $(call own_layout_rules,$(level))))

define own_sensor_rules
.PHONY: own-sensor-timing-$(1)
own-sensor-timing-$(1): $(call own_seq_libs,SS)
	@mkdir -p $(OWN_OUT)/layout
	MF_GRADE=$(OWN_GRADE) OWN_MODE=$(1) OWN_TOP=$(OWN_TOP) OWN_NETLIST=$(call own_netlist,$(OWN_TOP)) \
	OWN_SPEF=$(call own_spef,$(OWN_TOP),slow) OWN_SDC=constraints/$(OWN_TOP)_$(1).sdc OWN_SENSOR=u_sensor \
	OWN_LIBS='$(call own_kit_libs,SS) $(foreach partition,$(OWN_PARTITIONS),$(call own_view,$(partition),slow)) $(OWN_SENSOR_VIEW.slow)' \
	$(OWN_STA) -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/sensor_timing.tcl 2>&1 \
	  | grep -v -E '^(Warning|\[WARNING)' | tee $(OWN_OUT)/layout/sensor_timing_$(1).log
endef
$(foreach mode,$(OWN_MODES),$(eval $(call own_sensor_rules,$(mode))))

own-layout: $(addprefix own-layout-,$(OWN_PARTITIONS) $(OWN_TOP)) $(addprefix own-sensor-timing-,$(OWN_MODES))

# Offset-history loop: structure of the synthesized mf_seq and a port-level run
OWN_LOOP_FILES := tb/mf_sensor_pkg.sv views/mf_sensor/mf_sensor.v models/asap7_cells.v \
  models/fakeram7_64x256.v models/fakeregfile_128x64.v $(filter-out rtl/mf_bank%,$(OWN_RTL)) \
  $(OWN_SCRIPTS)/loop/loop_bank.v $(OWN_SCRIPTS)/loop/loop_tb.sv

own-loop: own-cells
	@mkdir -p $(OWN_OUT)/loop
	$(OWN_PYTHON) $(OWN_SCRIPTS)/loop_check.py --netlist build/mf_seq/synth/mf_seq.v --cells $(OWN_CELLS) \
	  --models models/fakeram7_64x256.v --files $(OWN_LOOP_FILES) --out $(OWN_OUT)/loop \
	  --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(OWN_OUT)/loop.log

# DR-1 window slot assertion, bound into the sign-off bench on the RTL
# OWN_DR1_FAULT=1 expects every line write one group late, which must fail.
OWN_DR1_FAULT ?=
OWN_DR1_TESTS := directed workload
OWN_DR1_FILES := tb/mf_sensor_pkg.sv views/mf_sensor/mf_sensor.v models/asap7_cells.v \
  models/fakeram7_64x256.v models/fakeregfile_128x64.v $(OWN_RTL) \
  tb/culiacan_mf_tb.sv tb/dr1/window_slot_check.sv

# The simulator's exit code already counts a failed assertion. The log is
# searched as well, so that the message shows and a miss never passes.
define own_dr1_rules
.PHONY: own-dr1-$(1)
own-dr1-$(1):
	@mkdir -p $(OWN_OUT)/dr1/$(1)
	@rm -f $(OWN_OUT)/dr1/$(1)/sim.log
	@status=0; \
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "dr1 $(1)" --top culiacan_mf_tb \
	  --files $(OWN_DR1_FILES) --expect "BENCH PASS" --out $(OWN_OUT)/dr1/$(1) \
	  --simulate '$(OWN_SIM_RTL) +test=$(1)$(if $(OWN_DR1_FAULT), +dr1_fault)' > $(OWN_OUT)/dr1/$(1).log 2>&1 || status=1; \
	failures=$$$$(grep -c 'DR-1 window slot' $(OWN_OUT)/dr1/$(1)/sim.log || true); \
	if [ "$$$${failures:-0}" != 0 ]; then \
	  grep -m 3 'DR-1 window slot' $(OWN_OUT)/dr1/$(1)/sim.log >> $(OWN_OUT)/dr1/$(1).log; \
	  echo "FAIL dr1 $(1): $$$$failures line_write_slot failures" >> $(OWN_OUT)/dr1/$(1).log; status=1; \
	fi; \
	cat $(OWN_OUT)/dr1/$(1).log; exit $$$$status
endef
$(foreach test,$(OWN_DR1_TESTS),$(eval $(call own_dr1_rules,$(test))))

own-dr1: $(addprefix own-dr1-,$(OWN_DR1_TESTS))

# Flat timing and crossing skew, one mode and corner a session
own_flat_env = MF_GRADE=$(OWN_GRADE) OWN_MODE=$(1) OWN_CORNER=$(2) OWN_TOP=$(OWN_TOP) \
  OWN_TOP_NETLIST=$(call own_netlist,$(OWN_TOP)) OWN_TOP_SPEF=$(call own_spef,$(OWN_TOP),$(2)) \
  OWN_PARTITIONS='$(foreach partition,$(OWN_PARTITIONS),$(partition)=$(call own_netlist,$(partition))=$(call own_spef,$(partition),$(2)))' \
  OWN_LIBS='$(call own_kit_libs,$(OWN_KIT_CORNER.$(2))) $(OWN_MACRO_LIBS) $(OWN_SENSOR_VIEW.$(2))' \
  OWN_SDC=constraints/$(OWN_TOP)_$(1).sdc OWN_APART='$(OWN_APART.$(1))'

# Clock pairs with no path between them, by mode
OWN_APART.func  ?= sns_clk:axil_clk
OWN_APART.shift ?=

define own_flat_rules
.PHONY: own-flat-$(1)-$(2)
own-flat-$(1)-$(2): $(call own_seq_libs,$(OWN_KIT_CORNER.$(2)))
	@mkdir -p $(OWN_OUT)/flat
	$(call own_flat_env,$(1),$(2)) OWN_OUT=$(OWN_OUT)/flat \
	$(OWN_STA) -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/flat_timing.tcl 2>&1 \
	  | grep -v -E '^(Warning|\[WARNING)' | tee $(OWN_OUT)/flat/$(1)_$(2).log
endef
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_rules,$(mode),$(corner)))))

own-flat: $(foreach mode,$(OWN_MODES),$(addprefix own-flat-$(mode)-,$(OWN_CORNERS)))

define own_skew_rules
.PHONY: own-skew-$(1)
own-skew-$(1): $(call own_seq_libs,$(OWN_KIT_CORNER.$(1)))
	@mkdir -p $(OWN_OUT)/skew
	$(call own_flat_env,func,$(1)) OWN_OUT=$(OWN_OUT)/skew \
	$(OWN_STA) -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/clock_skew.tcl 2>&1 \
	  | grep -v -E '^(Warning|\[WARNING)' | tee $(OWN_OUT)/skew/$(1).log
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_skew_rules,$(corner))))

own-skew: $(addprefix own-skew-,$(OWN_CORNERS))

# Port budget figures from flat timing, one mode and corner a session, then
# the worst over instances, corners and modes
OWN_BUDGET_SESSIONS := $(foreach mode,$(OWN_MODES),$(addprefix $(mode)_,$(OWN_CORNERS)))

define own_budget_rules
.PHONY: own-budget-$(1)-$(2)
own-budget-$(1)-$(2): $(call own_seq_libs,$(OWN_KIT_CORNER.$(2)))
	@mkdir -p $(OWN_OUT)/ports
	$(call own_flat_env,$(1),$(2)) OWN_OUT=$(OWN_OUT)/ports \
	$(OWN_STA) -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/port_budget.tcl \
	  > $(OWN_OUT)/ports/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -v -E '^(Warning|\[WARNING)' $(OWN_OUT)/ports/$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_budget_rules,$(mode),$(corner)))))

.PHONY: own-budget
own-budget: $(foreach mode,$(OWN_MODES),$(addprefix own-budget-$(mode)-,$(OWN_CORNERS)))
	OWN_OUT=$(OWN_OUT)/ports OWN_SESSIONS='$(OWN_BUDGET_SESSIONS)' \
	$(OWN_STA) -no_splash -exit $(OWN_SCRIPTS)/port_budget.tcl > $(OWN_OUT)/ports/table.log 2>&1; \
	  status=$$?; cat $(OWN_OUT)/ports/table.log; exit $$status

# SKIPS counter and read path at unit level
SKIPS_RTL := models/asap7_cells.v $(addprefix rtl/,mf_clock_gate.v mf_reset_sync.v mf_reset_ctrl.v mf_top_status.v mf_axil_regs.v)

.PHONY: skips-unit skips-unit-fault
skips-unit:
	@mkdir -p $(OWN_OUT)/skips
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "skips unit" --top skips_tb \
	  --files $(SKIPS_RTL) tb/skips/skips_tb.sv --expect "SKIPS PASS" \
	  --out $(OWN_OUT)/skips/rtl --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(OWN_OUT)/skips/rtl.log

# The same test on a copy of mf_top_status.v with one counter bit stuck at
# SKIPS_FAULT_LEVEL, which must fail. The target fails where the copy equals
# the source, or where the bench ends without its own verdict, because a
# simulation that could not run fails as well.
SKIPS_FAULT_BIT   ?= 24
SKIPS_FAULT_LEVEL ?= 0
SKIPS_FAULT_DIR   := $(OWN_OUT)/skips/fault
skips_fault_term = $(if $(filter 1,$(SKIPS_FAULT_LEVEL)),| (32'd1 << $(SKIPS_FAULT_BIT)),\& ~(32'd1 << $(SKIPS_FAULT_BIT)))

skips-unit-fault:
	@mkdir -p $(SKIPS_FAULT_DIR)
	sed "s/^\( *skip_count <= \)\(skip_count + .*\);/\1(\2) $(skips_fault_term);/" \
	  rtl/mf_top_status.v > $(SKIPS_FAULT_DIR)/mf_top_status.v
	@! cmp -s rtl/mf_top_status.v $(SKIPS_FAULT_DIR)/mf_top_status.v \
	  || { echo "FAIL skips fault: no counter line changed in rtl/mf_top_status.v"; exit 1; }
	@diff rtl/mf_top_status.v $(SKIPS_FAULT_DIR)/mf_top_status.v || true
	@if $(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "skips unit, bit $(SKIPS_FAULT_BIT) stuck at $(SKIPS_FAULT_LEVEL)" \
	  --top skips_tb --files $(filter-out rtl/mf_top_status.v,$(SKIPS_RTL)) $(SKIPS_FAULT_DIR)/mf_top_status.v \
	  tb/skips/skips_tb.sv --expect "SKIPS PASS" --out $(SKIPS_FAULT_DIR) --simulate '$(OWN_SIM_RTL)' \
	  > $(SKIPS_FAULT_DIR)/run.log 2>&1; then \
	  cat $(SKIPS_FAULT_DIR)/run.log; \
	  echo "FAIL skips fault: the test passed with bit $(SKIPS_FAULT_BIT) stuck at $(SKIPS_FAULT_LEVEL)"; exit 1; \
	fi; \
	cat $(SKIPS_FAULT_DIR)/run.log; \
	grep -q '^SKIPS FAIL' $(SKIPS_FAULT_DIR)/sim.log \
	  || { echo "FAIL skips fault: the bench ended without SKIPS FAIL"; exit 1; }; \
	echo "PASS skips fault: the test failed with bit $(SKIPS_FAULT_BIT) stuck at $(SKIPS_FAULT_LEVEL)"

# STATUS.skips_wrapped at unit level, on the RTL and on the top's netlist
WRAP_OUT   := $(OWN_OUT)/wrap
WRAP_BENCH := tb/wrap/wrap_tb.sv
WRAP_RTL   := models/asap7_cells.v $(addprefix rtl/,mf_clock_gate.v mf_reset_sync.v mf_reset_ctrl.v \
  mf_top_status.v mf_axil_regs.v)

.PHONY: wrap-unit wrap-gates wrap-unit-fault
wrap-unit:
	@mkdir -p $(WRAP_OUT)
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap unit" --top wrap_tb \
	  --files $(WRAP_RTL) tb/wrap/wrap_units.sv $(WRAP_BENCH) --expect "WRAP PASS" \
	  --out $(WRAP_OUT)/rtl --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(WRAP_OUT)/rtl.log

# The top's netlist as the other own checks pick it, with the partitions'
# own. The test reaches SKIPS and the lost lookups by their instance names,
# which synthesis and layout keep.
WRAP_NETLIST    ?= $(call own_netlist,$(OWN_TOP))
WRAP_PARTITIONS ?= $(foreach partition,$(OWN_PARTITIONS),$(call own_netlist,$(partition)))

wrap-gates: own-cells
	@mkdir -p $(WRAP_OUT)
	@echo "skips_wrapped on $(WRAP_NETLIST)"
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap gates" --top wrap_tb \
	  --files $$(ls $(OWN_CELLS)/*.v) $(OWN_MODELS.$(OWN_TOP)) $(WRAP_PARTITIONS) $(WRAP_NETLIST) \
	  tb/wrap/wrap_top.sv $(WRAP_BENCH) --expect "WRAP PASS" \
	  --out $(WRAP_OUT)/gates --simulate '$(OWN_SIM_NETLIST)' 2>&1 | tee $(WRAP_OUT)/gates.log

# The same test on a copy of mf_top_status.v whose clear wins over a wrap at
# the same edge, which must fail. The target fails where the copy equals the
# source, or where the bench ends without its own verdict, because a
# simulation that could not run fails as well.
WRAP_FAULT_DIR  := $(WRAP_OUT)/fault
WRAP_FAULT_EDIT := s/if (skip_carry)/if (skip_carry \&\& !wrap_clear_now)/

wrap-unit-fault:
	@mkdir -p $(WRAP_FAULT_DIR)
	sed "$(WRAP_FAULT_EDIT)" rtl/mf_top_status.v > $(WRAP_FAULT_DIR)/mf_top_status.v
	@! cmp -s rtl/mf_top_status.v $(WRAP_FAULT_DIR)/mf_top_status.v \
	  || { echo "FAIL wrap fault: no wrap line changed in rtl/mf_top_status.v"; exit 1; }
	@diff rtl/mf_top_status.v $(WRAP_FAULT_DIR)/mf_top_status.v || true
	@if $(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap unit, a clear that wins over a wrap" \
	  --top wrap_tb --files $(filter-out rtl/mf_top_status.v,$(WRAP_RTL)) $(WRAP_FAULT_DIR)/mf_top_status.v \
	  tb/wrap/wrap_units.sv $(WRAP_BENCH) --expect "WRAP PASS" --out $(WRAP_FAULT_DIR) --simulate '$(OWN_SIM_RTL)' \
	  > $(WRAP_FAULT_DIR)/run.log 2>&1; then \
	  cat $(WRAP_FAULT_DIR)/run.log; \
	  echo "FAIL wrap fault: the test passed with a clear that wins over a wrap"; exit 1; \
	fi; \
	cat $(WRAP_FAULT_DIR)/run.log; \
	grep -q '^WRAP FAIL' $(WRAP_FAULT_DIR)/sim.log \
	  || { echo "FAIL wrap fault: the bench ended without WRAP FAIL"; exit 1; }; \
	echo "PASS wrap fault: the test failed with a clear that wins over a wrap"

# Repeat window copy at unit level: the field at every transfer and the
# macro enables of the read reuse
COPY_RTL := models/asap7_cells.v models/fakeram7_64x256.v \
  $(addprefix rtl/,mf_clock_gate.v mf_sram_64x256.v mf_seq_copy.v)

.PHONY: copy-unit copy-unit-fault
copy-unit:
	@mkdir -p $(OWN_OUT)/copy
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "copy unit" --top copy_reuse_tb \
	  --files $(COPY_RTL) tb/copy/copy_reuse_tb.sv --expect "COPY PASS" \
	  --out $(OWN_OUT)/copy/rtl --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(OWN_OUT)/copy/rtl.log

# The same test on copies of mf_seq_copy.v with a planted fault, each of
# which must fail: the held flag kept over a write into the held line
# (keep), or never set, so that every slot reads (unset). A target fails
# where the copy equals the source, or where the bench ends without its own
# verdict, because a simulation that could not run fails as well.
# The last three are the mutants of the sign-off run that the top's bench
# cannot see, since they change only when a macro is enabled.
COPY_FAULTS     := keep unset odd_held_ignored held_not_set address_not_kept
COPY_FAULT_DIR  := $(OWN_OUT)/copy/fault
COPY_FAULT_EDIT.keep  := s/^\( *\)\(even\|odd\)_held <= \(.*write.*\);/\1\2_held <= \2_held || !write;/
COPY_FAULT_EDIT.unset := s/^\( *\)\(even\|odd\)_held <= \(.*write.*\);/\1\2_held <= 1'b0;/
COPY_FAULT_EDIT.odd_held_ignored := s/(write || !odd_held || /(write || 1'b1 || /
COPY_FAULT_EDIT.held_not_set     := s/even_held <= !write || /even_held <= !1'b1 || /
COPY_FAULT_EDIT.address_not_kept := s/if (even_enable \&\& !write)/if (even_enable \&\& !1'b1)/
COPY_FAULT_TEXT.keep  := the held flag kept over a write into the held line
COPY_FAULT_TEXT.unset := the held flag never set
COPY_FAULT_TEXT.odd_held_ignored := the odd macro's held flag ignored (mutant 90 of mf_seq)
COPY_FAULT_TEXT.held_not_set     := the even held flag never set by a read (mutant 107 of mf_seq)
COPY_FAULT_TEXT.address_not_kept := the even held word's address never kept (mutant 109 of mf_seq)

define copy_fault_rules
.PHONY: copy-unit-fault-$(1)
copy-unit-fault-$(1):
	@mkdir -p $(COPY_FAULT_DIR)/$(1)
	sed "$(COPY_FAULT_EDIT.$(1))" rtl/mf_seq_copy.v > $(COPY_FAULT_DIR)/$(1)/mf_seq_copy.v
	@! cmp -s rtl/mf_seq_copy.v $(COPY_FAULT_DIR)/$(1)/mf_seq_copy.v \
	  || { echo "FAIL copy fault $(1): no held flag line changed in rtl/mf_seq_copy.v"; exit 1; }
	@diff rtl/mf_seq_copy.v $(COPY_FAULT_DIR)/$(1)/mf_seq_copy.v || true
	@if $(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "copy unit, $(COPY_FAULT_TEXT.$(1))" \
	  --top copy_reuse_tb --files $(filter-out rtl/mf_seq_copy.v,$(COPY_RTL)) $(COPY_FAULT_DIR)/$(1)/mf_seq_copy.v \
	  tb/copy/copy_reuse_tb.sv --expect "COPY PASS" --out $(COPY_FAULT_DIR)/$(1) --simulate '$(OWN_SIM_RTL)' \
	  > $(COPY_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  cat $(COPY_FAULT_DIR)/$(1)/run.log; \
	  echo "FAIL copy fault $(1): the test passed with $(COPY_FAULT_TEXT.$(1))"; exit 1; \
	fi; \
	cat $(COPY_FAULT_DIR)/$(1)/run.log; \
	grep -q '^COPY FAIL' $(COPY_FAULT_DIR)/$(1)/sim.log \
	  || { echo "FAIL copy fault $(1): the bench ended without COPY FAIL"; exit 1; }; \
	echo "PASS copy fault $(1): the test failed with $(COPY_FAULT_TEXT.$(1))"
endef
$(foreach fault,$(COPY_FAULTS),$(eval $(call copy_fault_rules,$(fault))))

copy-unit-fault: $(addprefix copy-unit-fault-,$(COPY_FAULTS))
