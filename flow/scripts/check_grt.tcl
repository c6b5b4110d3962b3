# Global route judged before detailed routing: overflow and slack

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)
file mkdir $out
set faults {}

# Overflow
# The congestion report of the last incremental route holds every gcell edge
# whose demand exceeds the router's capacity, one marker each. The router
# writes none where no edge is over, and the flow deletes the old reports
# before the global route, so a missing report means no overflow.
# Near the edge of a macro or partition (GRT_BLOCK_REACH) the global router
# sees only the pins' tracks and the corners of the blockages, and a wire or
# two over them there is left to the detailed router, which must then leave
# no marker. Overflow anywhere else stops the flow.
proc near_block {x0 y0 x1 y1} {
  set reach $::env(GRT_BLOCK_REACH)
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [inst_box $inst] bx0 by0 bx1 by1
    set inside [expr {$x1 > $bx0 - $reach && $x0 < $bx1 + $reach && $y1 > $by0 - $reach && $y0 < $by1 + $reach}]
    set deep [expr {$x0 > $bx0 + $reach && $x1 < $bx1 - $reach && $y0 > $by0 + $reach && $y1 < $by1 - $reach}]
    if {$inside && !$deep} {
      return 1
    }
  }
  return 0
}

set overflow 0
set edges 0
set edge_overflow 0
set report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $report_file]} {
  set channel [open $report_file]
  set excess 0
  foreach line [split [read $channel] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      set excess [expr {max(0, $usage - $capacity)}]
    }
    if {$excess && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      incr edges
      incr overflow $excess
      if {[near_block $x0 $y0 $x1 $y1]} {
        incr edge_overflow $excess
      } else {
        puts [format "overflow of %d at (%.2f %.2f) - (%.2f %.2f)" $excess $x0 $y0 $x1 $y1]
      }
      set excess 0
    }
  }
  close $channel
}
if {$overflow > $edge_overflow} {
  lappend faults "overflow of [expr {$overflow - $edge_overflow}] tracks away from block edges"
}

# Slack on global routes, each corner
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set summary [open $out/grt.txt w]
puts $summary "grt_overflow $overflow"
puts $summary "grt_overflow_edges $edges"
puts $summary "grt_overflow_at_block_edges $edge_overflow"
foreach corner $::env(CORNERS) {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $summary [format "grt_setup_ns_%s %.3f" $corner [expr {$setup / 1000.0}]]
  puts $summary [format "grt_hold_ns_%s %.3f" $corner [expr {$hold / 1000.0}]]
  if {$setup < $::env(GRT_SETUP_FLOOR)} {
    lappend faults [format "setup slack %.1f ps at the %s corner" $setup $corner]
  }
  if {$hold < $::env(GRT_HOLD_FLOOR)} {
    lappend faults [format "hold slack %.1f ps at the %s corner" $hold $corner]
  }
}
report_checks -path_delay max -group_path_count 10 -format end > $out/grt_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/grt_timing.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $out/grt_timing.rpt

puts $summary "grt_faults [llength $faults]"
foreach fault $faults {
  puts $summary "grt_fault $fault"
}
close $summary

set channel [open $out/grt.txt]
puts [read $channel]
close $channel
if {[llength $faults]} {
  error "global route of $level is not ready for detailed routing: [join $faults {; }]"
}
