# Synthesis of one level, driven by the variables that tools.mk exports

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set rtl        $::env(SYNTH_RTL)
set sdc        $::env(SYNTH_SDC)
set sdc_dir    $::env(SYNTH_SDC_DIR)
set std_libs   $::env(SYNTH_STD_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set boxes      $::env(SYNTH_BLACKBOXES)
set params     $::env(SYNTH_PARAMS)
set resets     $::env(SYNTH_RESETS)

file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the time unit (ps), so the macros' views come last.
read_liberty $std_libs
if {[llength $macro_libs]} {
  read_liberty $macro_libs
}

# Cells barred from mapping
# The kit's list comes first: fractional drives, scan flops and clock gates.
# Scan flops come in at the scan swap, which handles DFFHQN alone, so the x4
# flop with a true Q output and the falling-edge flops are barred too. Clock
# gates that the RTL instantiates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Design rules
# Registers keep their names and stored polarity, and equal or constant ones
# stay, so the equivalence and sign-off checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

# Each constant output gets a tie cell of its own. A tie shared between output
# ports joins nets inside a partition that the top keeps apart, and the top's
# LVS then reads them as a short.
set_tie_cells -per_port

# Sources
set read_args [list -top $top]
foreach box $boxes {
  lappend read_args -blackbox $box
}
foreach param $params {
  lappend read_args -parameter $param
}
read_rtl {*}$read_args {*}$rtl

# Constraints
read_sdc -read_dir $sdc_dir $sdc

synthesize -stages $out/stages

# Netlist and records
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# The layout and timing tools refuse parameters on a black-box instance.
# Every partition is synthesized with the same parameters as the top, so
# they are dropped from the netlist.
if {[llength $boxes]} {
  set channel [open $out/$top.v r]
  set text [read $channel]
  close $channel
  foreach box $boxes {
    regsub -all -line "^(\\s*$box) #\\(\[^;\]*?\\) " $text {\1 } text
  }
  set channel [open $out/$top.v w]
  puts -nonewline $channel $text
  close $channel
}

# Reports
report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -violators > $out/electrical.rpt

# Cell counts by threshold and by kind
proc vt_of {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> tag]} {
    return [dict get {R rvt L lvt SL slvt} $tag]
  }
  return other
}

proc kind_of {cell} {
  switch -regexp -- $cell {
    {^(DFF|SDF)}          { return flop }
    {^(DHL|DLL)}          { return latch }
    {^ICG}                { return clock_gate }
    {^(BUF|HB|INV|CKINV)} { return buffer }
    {^TIE}                { return tie }
    {_ASAP7_75t_}         { return logic }
    default               { return macro }
  }
}

set total 0
set area 0.0
set counts [dict create]
set by_type [dict create]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set kind [kind_of $ref]
  regsub {_ASAP7_75t_(SL|L|R)$} $ref {} base
  dict incr by_type $base
  dict incr counts $kind
  if {$kind eq "macro"} {
    continue
  }
  incr total
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  dict incr counts [vt_of $ref]
}

set slack [worst_slack -max]
set report [open $out/counts.txt w]
puts $report "level $::env(SYNTH_LEVEL)"
puts $report "parameters $params"
puts $report "cells $total"
foreach key {flop latch clock_gate logic buffer tie macro rvt lvt slvt other} {
  set value 0
  if {[dict exists $counts $key]} {
    set value [dict get $counts $key]
  }
  puts $report "$key $value"
}
if {$total > 0} {
  set slvt 0
  if {[dict exists $counts slvt]} {
    set slvt [dict get $counts slvt]
  }
  puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $total}]]
}
if {$slack >= 1e29} {
  puts $report "ideal_slack_ps none"
} else {
  puts $report [format "ideal_slack_ps %.1f" $slack]
}
puts $report [format "area_um2 %.1f" $area]
foreach base [lsort [dict keys $by_type]] {
  puts $report "type $base [dict get $by_type $base]"
}
close $report
