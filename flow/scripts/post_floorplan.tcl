# After the floorplan: scan flops, then the clock gate check

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/clock_gates.tcl
