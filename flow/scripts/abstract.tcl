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

# Budget view for the top's layout
# A view asks of each input only what the partition's own paths need, which
# can lie well below the input's hold budget. The top's layout reads a copy
# whose hold arcs are raised by the partition's own hold slack at the
# budget, so that the top delivers every input no earlier than its budget.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set raise [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    if {$slack > 0} {
      dict set raise $name $slack
    }
  }
}

set file [open $out/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set pin ""
set kind ""
set table 0
set raised 0
set budget_lines {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
    set table 1
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    set table 0
  } elseif {$table && $kind in {hold_rising hold_falling} && [dict exists $raise $pin] &&
            [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set extra [dict get $raise $pin]
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $extra}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr raised
  }
  lappend budget_lines $line
}
set file [open $out/${level}_${corner}_budget.lib w]
puts -nonewline $file [join $budget_lines \n]
close $file
puts [format "budget view: hold arcs of %d inputs raised, %d table rows" [dict size $raise] $raised]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
