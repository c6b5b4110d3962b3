# Routed timing of one mode at one corner, on extracted parasitics

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_OUT)
set tag ${mode}_$corner

# One corner a session, as sign-off times it: with several corners loaded a
# divided clock takes the slow corner's latency up to its divider.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The mode's own constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $out/timing_$tag.txt w]
puts $summary [format "setup_wns_ns_%s %.3f" $tag [expr {min(0.0, $setup) / 1000.0}]]
puts $summary [format "setup_tns_ns_%s %.3f" $tag [expr {[total_negative_slack -max] / 1000.0}]]
puts $summary [format "setup_slack_ns_%s %.3f" $tag [expr {$setup / 1000.0}]]
puts $summary [format "hold_wns_ns_%s %.3f" $tag [expr {min(0.0, $hold) / 1000.0}]]
puts $summary [format "hold_tns_ns_%s %.3f" $tag [expr {[total_negative_slack -min] / 1000.0}]]
puts $summary [format "hold_slack_ns_%s %.3f" $tag [expr {$hold / 1000.0}]]

# Paths
set paths $out/timing_$tag.rpt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths

# Clocks: insertion at the registers, and skew between joined registers
# Latency is the mean of the early and late arrival at each rising-edge
# register's clock pin. Macros, clock gates and the registers that drive a
# clock (dividers) are no sinks of the tree.
set clocks $out/clocks_$tag.rpt
report_clock_latency -include_internal_latency > $clocks
report_clock_skew >> $clocks
report_clock_skew -hold >> $clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set ranked {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    if {[lsort -unique [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]] ne [list $name]} {
      continue
    }
    set cell [get_property $pin instance]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set latency [expr {($late + $early) / 2.0}]
    lappend latencies $latency
    lappend ranked [list $latency [get_full_name $pin]]
  }
  if {![llength $latencies]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set report [open $clocks a]
  puts $report "\nClock $name: earliest and latest registers, mean of early and late arrival"
  set ranked [lsort -real -index 0 $ranked]
  foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    puts $report [format "%10.2f  %s" {*}$item]
  }
  close $report
  puts $summary [format "clock_%s_registers_%s %d" $name $tag [llength $latencies]]
  puts $summary [format "clock_%s_latency_ns_%s %.3f %.3f %.3f" $name $tag \
    [expr {$low / 1000.0}] [expr {$mean / 1000.0}] [expr {$high / 1000.0}]]
  puts $summary [format "clock_%s_spread_ns_%s %.3f" $name $tag [expr {($high - $low) / 1000.0}]]
  # Farthest register from the mean, a bound on the port registers' figure
  puts $summary [format "clock_%s_off_mean_ns_%s %.3f" $name $tag \
    [expr {max($high - $mean, $mean - $low) / 1000.0}]]
}

# Slew, capacitance and fanout against Liberty's and the SDC's limits, on
# the test control nets too, which the case analysis would pass over
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]
set limits $out/limits_$tag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set channel [open $limits]
set limit_text [read $channel]
close $channel
puts $summary "limit_violations_$tag [regexp -all -line {\(VIOLATED\)|VIOLATED$} $limit_text]"
close $summary

set channel [open $out/timing_$tag.txt]
puts [read $channel]
close $channel
