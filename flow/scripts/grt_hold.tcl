# On the global route: slew of the test control nets, and hold in a further
# mode

# The flow's repairs see the functional constraints alone. In mode shift the
# sensor-domain registers run on clk and every chain shifts, which gives
# hold paths that mode func does not have, so hold is repaired once more
# under that mode's constraints. Setup in mode shift has 10 ns.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
balanced_clock_hold_uncertainty
port_hold_margin
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
puts "mode $::env(FLOW_MODE): hold [format %.1f [worst_slack -min]] ps before repair"

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Test control nets
# Every mode holds them constant, so the repairs pass over their nets, and
# routed they broke the slew limit at the far scan flops. Their slew is
# repaired on the global route with the case analysis lifted and a fifth of
# the limit in hand.
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]
repair_design -slew_margin 20
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
balanced_clock_hold_uncertainty
port_hold_margin
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "mode $::env(FLOW_MODE): hold [format %.1f [worst_slack -min]] ps after repair"

# The stages after it read the functional constraints from 5_1_grt.sdc,
# which stays as it is.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/route.guide
