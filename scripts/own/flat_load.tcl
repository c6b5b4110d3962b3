# Flat design with every level's parasitics and the top's constraints of one mode

# The caller sets out, tag, failures and the proc fail.

# Inputs: the top, then each partition as MODULE=NETLIST=SPEF. A level
# without parasitics or without a final netlist is still timed, so that
# the figures show, but the run fails.
set top $::env(OWN_TOP)
set top_netlist $::env(OWN_TOP_NETLIST)
set top_spef $::env(OWN_TOP_SPEF)
set levels {}
foreach item $::env(OWN_PARTITIONS) {
  lappend levels [split $item =]
}
foreach path [concat $::env(OWN_LIBS) [list $top_netlist $::env(OWN_SDC)]] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
foreach level $levels {
  lassign $level module netlist spef
  if {![file isfile $netlist]} {
    fail "missing netlist $netlist of $module"
  }
}
if {[llength $failures]} {
  exit 1
}
foreach {name netlist} [concat [list $top $top_netlist] [concat {*}[lmap level $levels {lrange $level 0 1}]]] {
  if {![string match */final* $netlist] && ![string match */layout/final.v $netlist]} {
    fail "$name is timed from $netlist, not from its final netlist"
  }
}

file mkdir $out
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_verilog $top_netlist
foreach level $levels {
  read_verilog [lindex $level 1]
}
link_design $top

# Parasitics of every level, each partition's on each of its instances
if {$top_spef ne "" && [file isfile $top_spef]} {
  read_spef $top_spef
} else {
  fail "no parasitics for $top"
}
set instances {}
foreach level $levels {
  lassign $level module netlist spef
  set copies [get_cells -quiet -filter "ref_name == $module" *]
  if {[llength $copies] == 0} {
    fail "no instance of $module in $top"
  }
  foreach copy $copies {
    lappend instances [get_full_name $copy]
    if {$spef ne "" && [file isfile $spef]} {
      read_spef -path [get_full_name $copy] $spef
    } else {
      fail "no parasitics for [get_full_name $copy] ($module)"
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)

# The partitions' macros have a typical view alone, so they keep the 10%
# derate of their own level's constraints here.
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}
set_propagated_clock [all_clocks]

