# Unit test of STATUS.skips_wrapped on the patched RTL and on the ECO top's
# netlist, and the same test with a planted fault

WRAP_OUT   := $(OWN_OUT)/wrap
WRAP_BENCH := tb/wrap/wrap_tb.sv
WRAP_RTL    = models/asap7_cells.v $(addprefix $(ECO2_SRC)/rtl/,mf_clock_gate.v mf_reset_sync.v \
  mf_reset_ctrl.v mf_top_status.v mf_axil_regs.v)

.PHONY: wrap-unit wrap-gates wrap-unit-fault
wrap-unit: $(ECO2_SRC)/design.json
	@mkdir -p $(WRAP_OUT)
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap unit" --top wrap_tb \
	  --files $(WRAP_RTL) tb/wrap/wrap_units.sv $(WRAP_BENCH) --expect "WRAP PASS" \
	  --out $(WRAP_OUT)/rtl --simulate '$(OWN_SIM_RTL)' 2>&1 | tee $(WRAP_OUT)/rtl.log

# The routed ECO top with the partitions as laid out. The test reaches SKIPS
# and the lost lookups by release 2.0 instance names, which the ECO keeps.
WRAP_NETLIST    ?= $(ECO2_DIR)/final/$(TOP.eco2).v
WRAP_PARTITIONS ?= $(foreach partition,$(OWN_PARTITIONS),$(call own_netlist,$(partition)))

wrap-gates: own-cells
	@mkdir -p $(WRAP_OUT)
	@echo "skips_wrapped on $(WRAP_NETLIST)"
	$(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap gates" --top wrap_tb \
	  --files $$(ls $(OWN_CELLS)/*.v) $(OWN_MODELS.$(OWN_TOP)) $(WRAP_PARTITIONS) $(WRAP_NETLIST) \
	  tb/wrap/wrap_top.sv $(WRAP_BENCH) --expect "WRAP PASS" \
	  --out $(WRAP_OUT)/gates --simulate '$(OWN_SIM_NETLIST)' 2>&1 | tee $(WRAP_OUT)/gates.log

# The same test on a copy of the patched mf_top_status.v whose clear wins
# over a wrap at the same edge, which must fail. The target fails where the
# copy equals the source, or where the bench ends without its own verdict,
# because a simulation that could not run fails as well.
WRAP_FAULT_DIR  := $(WRAP_OUT)/fault
WRAP_FAULT_EDIT := s/if (skip_carry)/if (skip_carry \&\& !wrap_clear_now)/

wrap-unit-fault: $(ECO2_SRC)/design.json
	@mkdir -p $(WRAP_FAULT_DIR)
	sed "$(WRAP_FAULT_EDIT)" $(ECO2_SRC)/rtl/mf_top_status.v > $(WRAP_FAULT_DIR)/mf_top_status.v
	@! cmp -s $(ECO2_SRC)/rtl/mf_top_status.v $(WRAP_FAULT_DIR)/mf_top_status.v \
	  || { echo "FAIL wrap fault: no wrap line changed in $(ECO2_SRC)/rtl/mf_top_status.v"; exit 1; }
	@diff $(ECO2_SRC)/rtl/mf_top_status.v $(WRAP_FAULT_DIR)/mf_top_status.v || true
	@if $(OWN_PYTHON) $(OWN_SCRIPTS)/run_bench.py --name "wrap unit, a clear that wins over a wrap" \
	  --top wrap_tb --files $(filter-out %/mf_top_status.v,$(WRAP_RTL)) $(WRAP_FAULT_DIR)/mf_top_status.v \
	  tb/wrap/wrap_units.sv $(WRAP_BENCH) --expect "WRAP PASS" --out $(WRAP_FAULT_DIR) --simulate '$(OWN_SIM_RTL)' \
	  > $(WRAP_FAULT_DIR)/run.log 2>&1; then \
	  cat $(WRAP_FAULT_DIR)/run.log; \
	  echo "FAIL wrap fault: the test passed with a clear that wins over a wrap"; exit 1; \
	fi; \
	cat $(WRAP_FAULT_DIR)/run.log; \
	grep -q '^WRAP FAIL' $(WRAP_FAULT_DIR)/sim.log \
	  || { echo "FAIL wrap fault: the bench ended without WRAP FAIL"; exit 1; }; \
	echo "PASS wrap fault: the test failed with a clear that wins over a wrap"
