# Liberty of the routed top at one corner, with the partitions and the
# sensor as their own views of that corner

set level $::env(DESIGN_NAME)
set corner $::env(FLOW_CORNER)
set lib $::env(HANDOFF_LIB)
set work $::env(HANDOFF_WORK)
file mkdir [file dirname $lib] $work

# One corner a session, because with several loaded every arc gets the
# slow clock-to-output
# The top's layout reads the partitions' budget views, whose hold arcs ask
# for the budgets. The model is written from their views as laid out.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  regsub {_budget\.lib$} $library .lib library
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC loses set_driving_cell, which would count the clock port's
# driver into every arc
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_file $work/${level}_${corner}_liberty.sdc
set sdc [open $sdc_file w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $sdc_file

set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The layout tool's own timing settings, so that the model is timed as the
# flat design is at sign-off
if {[info exists ::env(HANDOFF_VIEW_TCL)] && $::env(HANDOFF_VIEW_TCL) ne ""} {
  source $::env(HANDOFF_VIEW_TCL)
}

write_timing_model -library_name ${level}_$corner $lib
