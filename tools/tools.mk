# Tool bindings: synthesis, layout, simulation and equivalence

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Version lines, hashed into the stamps so a tool update redoes the stage
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIV_VERSION = $(shell $(SYNTH) --version; $(EQUIV) --version)

# Synthesis of level $(1) into folder $(2)
# The settings reach tools/synth.tcl through the environment. A constraint
# that the synthesis reader drops (SDC-002) or a run that ends in an error
# fails the stage, because the netlist would then be built to other timing.
# The worst slack is the one of the layout estimate (FLOW-040). The ideal
# slack of report_checks leaves high-fanout nets unbuffered, since layout
# builds their trees, so it reads far worse than the layout will.
define synthesize
@rm -rf $(2).tmp
@mkdir -p $(2).tmp
@SYNTH_LEVEL='$(1)' \
SYNTH_TOP='$(TOP.$(1))' \
SYNTH_OUT='$(2).tmp' \
SYNTH_RTL='$(RTL.$(1))' \
SYNTH_SDC='$(SDC.$(1))' \
MF_GRADE='$(GRADE)' \
SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
SYNTH_STD_LIBS='$(STD_LIBS)' \
SYNTH_MACRO_LIBS='$(MACRO_LIBS.$(1))' \
SYNTH_BLACKBOXES='$(BLACKBOXES.$(1))' \
SYNTH_PARAMS='$(PARAMS.$(1))' \
SYNTH_RESETS='$(RESETS.$(1))' \
SYNTH_THREADS='$(THREADS)' \
$(SYNTH) tools/synth.tcl > $(2).tmp/synth.log 2>&1 \
  || { tail -n 20 $(2).tmp/synth.log; exit 1; }
@! grep -E '^(ERROR|Warning: \[SDC-)' $(2).tmp/synth.log
@grep -E '^Note: \[FLOW-040\]' $(2).tmp/synth.log | sed 's/^Note: \[FLOW-040\] /estimate /' >> $(2).tmp/counts.txt
@sed -n -e 's/^estimate .*met with \([0-9.]*\) ps to spare.*/worst_slack_ps \1/p' \
  -e 's/^estimate .*missed by \([0-9.]*\) ps.*/worst_slack_ps -\1/p' $(2).tmp/counts.txt > $(2).tmp/slack.txt
@test -s $(2).tmp/slack.txt || { echo "no slack estimate in $(2).tmp/synth.log"; exit 1; }
@cat $(2).tmp/slack.txt >> $(2).tmp/counts.txt && rm $(2).tmp/slack.txt
@rm -rf $(2)
@mv $(2).tmp $(2)
endef

# Equivalence of netlist $(2) with the RTL of level $(1), in folder $(3);
# $(4) is "scan" for a netlist with stitched chains
define prove_equivalent
@EQUIV_TOP='$(TOP.$(1))' \
EQUIV_RTL='$(RTL.$(1))' \
EQUIV_NETLIST='$(2)' \
EQUIV_STAGES='$(SYNTH_DIR.$(1))/stages' \
EQUIV_OUT='$(3)' \
EQUIV_STD_LIBS='$(EQUIV_LIBS)' \
EQUIV_MACRO_LIBS='$(MACRO_LIBS.$(1))' \
EQUIV_BLACKBOXES='$(BLACKBOXES.$(1))' \
EQUIV_PARAMS='$(PARAMS.$(1))' \
EQUIV_CLOCKS='$(CLOCKS.$(1))' \
EQUIV_SCAN='$(if $(filter scan,$(4)),$(SCAN_HOLD.$(1)),)' \
EQUIV_SCAN_OUTPUTS='$(if $(filter scan,$(4)),$(SCAN_OUTPUTS.$(1)),)' \
EQUIV_THREADS='$(THREADS)' \
EQUIV_WALL_S='$(EQUIV_WALL_S)' \
tclsh tools/equiv.tcl
endef

# Tool presence
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  echo "$$($$tool --version 2>&1 | head -n 1)"; \
	done
