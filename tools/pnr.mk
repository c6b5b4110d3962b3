# Layout tool for the stock flow, which takes OpenROAD's commands
OPENROAD_EXE := $(shell command -v laypnr)

# The tool's tree builder spends skew on setup unless it is bounded, and the
# bound is an option of its own. A level's settings give the bound in ps as
# CTS_SKEW_LIMIT and add these words to the stock tree options.
PNR_TREE_ARGS = -max_skew $$(CTS_SKEW_LIMIT)

# Settings that a session writing timing views sources after loading the
# routed design
PNR_VIEW_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pnr_views.tcl
