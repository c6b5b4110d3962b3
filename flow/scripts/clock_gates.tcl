# Clock gate check: SE on scan_en (through buffers), GCLK to registers only, every clock timed.
# A memory's own gate drives that memory's clock pins alone, and its SE is
# tied low, since the memories are outside the scan chains.

source $::env(FLOW_SCRIPTS)/util.tcl

set scan_enable [port_net scan_en]
set faults {}
set gated_registers 0
set gates [insts_of_master ICG*]

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The net that drives a net through a chain of buffers, such as those that
# repair puts on scan_en
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc memory_gate {gated} {
  set loads 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set memory_gates 0
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    lappend faults "$name: GCLK drives nothing"
    continue
  }
  if {[memory_gate $gated]} {
    incr memory_gates
    if {![tied_low [[$gate findITerm SE] getNet]]} {
      lappend faults "$name: SE of a memory's gate is not tied low"
    }
    continue
  }
  if {[buffered_source [[$gate findITerm SE] getNet]] ne $scan_enable} {
    lappend faults "$name: SE is not on scan_en"
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [regexp {^(DFF|SDF|ICG)} [$load getName]]} {
      incr gated_registers
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} [$load getName]]} {
      lappend faults "$name: GCLK reaches [[$iterm getInst] getName]/$pin"
    }
  }
}

set report_file $::env(REPORTS_DIR)/2_clock_gates.rpt
check_setup -verbose -no_clock -clock_gating > $report_file
set report [open $report_file a]
puts $report "clock gates [llength $gates], registers behind them $gated_registers, memory gates $memory_gates"
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report

set channel [open $report_file]
set unclocked [regexp -all -line {^Warning} [read $channel]]
close $channel
puts "clock gates: [llength $gates] gates, $gated_registers registers behind them, $memory_gates memory gates, [llength $faults] faults, $unclocked timer warnings"
if {[llength $faults] || $unclocked} {
  error "clock gate check failed, see $report_file"
}
