# Timing of the registers that a metal-only ECO built from spare flops, in
# one mode at one corner: clock arrival against the registers that each one
# talks to, and the worst setup and hold slack into and out of it

source $::env(FLOW_SCRIPTS)/util.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set tag ${mode}_$corner

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

proc latency {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc worst {paths} {
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set report [open $::env(FLOW_OUT)/flops_$tag.txt w]
puts $report [format "%-14s %-12s %9s %9s %9s %9s %9s %9s %s" flop clock latency skew_min skew_max \
  setup_in hold_in setup_out "hold_out  (ps; skew is the partner's latency less the flop's)"]
set channel [open $::env(ECO_SPARES_USED)]
foreach line [split [read $channel] \n] {
  set name [lindex $line 0]
  if {$name eq "" || ![string match DFF* [get_property [get_cells $name] ref_name]]} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set own [latency $clock_pin]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]

  # Registers that it talks to: the starts of the paths into its data
  # input and the ends of the paths out of it
  set partners {}
  set into [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 50 -endpoint_path_count 50]
  set from [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 50 -endpoint_path_count 1]
  foreach path [concat $into $from] {
    foreach end {startpoint endpoint} {
      set cell [get_full_name [get_cells -of_objects [get_property $path $end]]]
      set pin [get_pins -quiet $cell/CLK]
      if {$cell ne $name && [llength $pin] && [lsearch -exact $partners $cell] < 0} {
        lappend partners $cell
      }
    }
  }
  set partners [lmap cell $partners {expr {[latency [get_pins $cell/CLK]] - $own}}]
  set skew_min [expr {[llength $partners] ? [tcl::mathfunc::min {*}$partners] : 0}]
  set skew_max [expr {[llength $partners] ? [tcl::mathfunc::max {*}$partners] : 0}]
  set setup_in [worst [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 10]]
  set hold_in [worst [find_timing_paths -to [get_pins $name/D] -path_delay min -group_path_count 10]]
  set setup_out [worst [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 10]]
  set hold_out [worst [find_timing_paths -from [get_cells $name] -path_delay min -group_path_count 10]]
  puts $report [format "%-14s %-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %d partners" $name $clock $own \
    $skew_min $skew_max $setup_in $hold_in $setup_out $hold_out [llength $partners]]
}
close $channel
close $report
set channel [open $::env(FLOW_OUT)/flops_$tag.txt]
puts [read $channel]
close $channel
