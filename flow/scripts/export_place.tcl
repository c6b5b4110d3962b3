# Placed design: DEF, netlist, checks, slow-corner timing and area

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)
file mkdir $out

# Slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $out/$level.def
write_verilog -remove_cells {TAPCELL*} $out/$level.v

set faults {}

# Constraints
# The timer's view of the SDC that the stock flow carried to placement,
# and the warnings of the first read of the project's SDC.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set setup_report [read $channel]
close $channel

set setup_warnings [regexp -all -line {^Warning} $setup_report]

# Spare flops have their clock tied low (flow/scripts/spares.tcl), so the
# timer lists them as unclocked. A list of spare clocks alone passes.
if {[regexp {(?n)^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.\n((?:  \S+\n?)*)} \
      $setup_report -> listed]} {
  set others [lsearch -all -inline -not -regexp [split [string trim $listed] \n] {^\s*spare_\d+_\d+/CLK$}]
  if {![llength $others]} {
    incr setup_warnings -1
  }
}

# An abstract has no arc from a constant output, so an output port driven
# straight from one is untimed here although the flat design ties it.
set abstract_constants {}
if {[regexp {(?n)^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} \
      $setup_report -> count listed] && $setup_warnings == 1} {
  foreach endpoint [split [string trim $listed] \n] {
    set endpoint [string trim $endpoint]
    set bterm [[flow_block] findBTerm $endpoint]
    if {$bterm eq "NULL"} {
      break
    }
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
      lappend abstract_constants $endpoint
    }
  }
  if {[llength $abstract_constants] == $count} {
    set setup_warnings 0
  }
}

if {$setup_warnings} {
  lappend faults "check_setup: $setup_warnings warnings in $out/check_setup.rpt"
}
set channel [open $::env(LOG_DIR)/1_synth.log]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no match|does nothing|no path can)} [read $channel]]
close $channel
if {$unmatched} {
  lappend faults "the SDC names $unmatched objects that the design lacks, see 1_synth.log"
}

# Placement, macros included
set illegal [check_placement -verbose]
if {$illegal ne "" && $illegal != 0} {
  lappend faults "check_placement: $illegal"
}
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
}

# Supplies
foreach inst [[flow_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [[flow_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "power grid of [$net getName]: $message"
  }
}

# Timing at the slow corner, with the SDC's uncertainty and derates
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $out/timing.rpt
report_checks -path_delay max -from [all_inputs] -format end >> $out/timing.rpt
report_checks -path_delay max -to [all_outputs] -format end >> $out/timing.rpt

# Area and counts
set core [[flow_block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set scan_flops 0
set clock_gates 0
set slvt_cells 0
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  switch -glob [$master getName] {
    SDFH* { incr scan_flops }
    ICG*  { incr clock_gates }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary [format "die_um %.3f %.3f" {*}[lrange [lmap value [die_box] {set value}] 2 3]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "cells $cells"
puts $summary "scan_flops $scan_flops"
puts $summary "clock_gates $clock_gates"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "wns_ns %.3f" [expr {min(0.0, $wns) / 1000.0}]]
puts $summary [format "worst_slack_ns %.3f" [expr {$wns / 1000.0}]]
puts $summary [format "tns_ns %.3f" [expr {$tns / 1000.0}]]
puts $summary [format "hold_ideal_ns %.3f" [expr {$hold / 1000.0}]]
puts $summary "abstract_constant_outputs [llength $abstract_constants] $abstract_constants"
puts $summary "faults [llength $faults]"
foreach fault $faults {
  puts $summary "fault $fault"
}
close $summary

set channel [open $out/summary.txt]
puts [read $channel]
close $channel
if {[llength $faults]} {
  error "placement of $level has [llength $faults] faults"
}
