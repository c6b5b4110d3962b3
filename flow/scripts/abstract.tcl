# Abstract of a partition, placed or routed: LEF, and Liberty at one corner

set level $::env(DESIGN_NAME)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_ABSTRACT)
file mkdir $out

# One corner a session, because with several loaded every view gets the
# slow clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(FLOW_ABSTRACT_STAGE).odb

# The SDC loses set_driving_cell, which would count the clock port's
# driver into every arc
set source [open $::env(RESULTS_DIR)/$::env(FLOW_ABSTRACT_STAGE).sdc]
set sdc [open $out/${level}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $out/${level}_$corner.sdc

# A routed partition is timed on its extracted wires and its built tree
set spef $::env(RESULTS_DIR)/$::env(FLOW_ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The layout tool's own timing settings, so that the view is timed as the
# flat design is at sign-off
if {[info exists ::env(FLOW_VIEW_TCL)] && $::env(FLOW_VIEW_TCL) ne ""} {
  source $::env(FLOW_VIEW_TCL)
}

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
