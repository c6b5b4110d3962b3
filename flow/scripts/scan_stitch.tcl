# Scan chain stitching by location, after the first global placement

source $::env(FLOW_SCRIPTS)/util.tcl

set block [flow_block]
set db [ord::get_db]
# SCAN_CHAINS lists pairs of chain index and clock port. A chain holds only
# flops of its clock, and bands of its snake start and end at SCAN_EDGE.
set chain_plan $::env(SCAN_CHAINS)
set entry_edge $::env(SCAN_EDGE)
set band_width 10.0

# Clock port of a clock net, traced back through buffers, gates and muxes.
# A clock gate is followed through CLK only, and a flop ends the trace: a
# divided clock is clocked by its mux's test input in shift mode.
proc clock_ports {net clock_names depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $clock_names [$bterm getName]] >= 0} {
      lappend ports [$bterm getName]
    }
  }
  if {[llength $ports] || $depth > 12} {
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet] $clock_names [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $ports]
}

# A divided clock: the trace back from the clock net meets a flop, the
# divider, ahead of the clock port.
proc divided_clock {net depth} {
  if {$depth > 12} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      return 1
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[divided_clock [$input getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Snake order over bands that run away from the entry edge and back
proc snake_order {flops entry_edge band_width} {
  set points {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    if {$entry_edge eq "west"} {
      lappend points [list $flop $y $x]
    } else {
      lappend points [list $flop $x $y]
    }
  }
  set points [lsort -real -index 1 $points]
  set across_min [lindex $points 0 1]
  set across_max [lindex $points end 1]
  set bands [expr {max(2, 2 * round(($across_max - $across_min) / (2.0 * $band_width)))}]
  set step [expr {($across_max - $across_min) / $bands + 1e-9}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach point $points {
      set index [expr {min($bands - 1, int(([lindex $point 1] - $across_min) / $step))}]
      if {$index == $band} {
        lappend members $point
      }
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real $direction -index 2 $members] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# A synchronizer's first stage may sit anywhere in a chain but at its end,
# where the scan output would carry a metastable value. The synchronizer
# wrappers name that register stage1.
proc sync_first_stage {flop} {
  return [regexp {(^|\.)stage1(\[\d+\])?(\$|$)} [plain_name $flop]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from the last flop of its chain. The netlist ties
# the port low, through a buffer or straight from a tie cell.
proc connect_scan_out {port flop} {
  set block [flow_block]
  set port_net [port_net $port]
  set chain_net [output_net $flop QN]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $chain_net
      remove_idle_ties $tie_net
      return
    }
    $iterm disconnect
    remove_idle_ties $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
  lassign [inst_centre $flop] x y
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
}

proc remove_idle_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Clock of every scan flop
set clock_names [lsort -unique [lmap {index clock} $chain_plan {set clock}]]
set flops [insts_of_master SDFH*]
foreach flop $flops {
  set clock_net [[$flop findITerm CLK] getNet]
  set ports [clock_ports $clock_net $clock_names 0]
  if {[llength $ports] != 1} {
    error "scan flop [$flop getName] is clocked from '$ports', not from one of $clock_names"
  }
  lappend members([lindex $ports 0]) $flop
}

# Chains of each clock, split by location along the entry edge
foreach clock $clock_names {
  set indexes [lmap {index chain_clock} $chain_plan {
    if {$chain_clock ne $clock} continue
    set index
  }]
  if {![info exists members($clock)]} {
    error "no scan flops on clock $clock"
  }
  set along [expr {$entry_edge eq "west" ? 1 : 0}]
  set keyed [lmap flop $members($clock) {list $flop [lindex [inst_centre $flop] $along]}]
  set sorted [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
  set count [llength $sorted]
  set chains [llength $indexes]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $count / $chains}]
    set last [expr {($part + 1) * $count / $chains - 1}]
    set chain_of([lindex $indexes $part]) [snake_order [lrange $sorted $first $last] $entry_edge $band_width]
  }
}

# A flop on the falling edge takes its clock through an inverter
proc falling_edge {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [string match {*INV*} [[[$driver getInst] getMaster] getName]]
}

# Stitch
# SDFH has only QN, so every stage inverts the shifted data. Falling-edge
# flops (the sensor controls) go to the head of their chain: behind a
# rising-edge flop they would take its new value in the same cycle, and the
# chain would lose a stage. The rising-edge flops on the divided sample
# clock come next, ahead of those on the clock itself. Their tree starts
# behind the divider and the clock mux, a few hundred ps after the clock's
# own registers, in mode func and, through the mux's test input, in mode
# shift: a shift path from a clock register into one of them misses hold by
# about that much, while a path the other way has it in hand.
foreach {index clock} $chain_plan {
  set falling {}
  set divided {}
  set rising {}
  foreach flop $chain_of($index) {
    if {[falling_edge $flop]} {
      lappend falling $flop
    } elseif {[divided_clock [[$flop findITerm CLK] getNet] 0]} {
      lappend divided $flop
    } else {
      lappend rising $flop
    }
  }
  set chain [concat $falling $divided $rising]
  if {[llength $falling] > 0} {
    puts "scan chain $index starts with [llength $falling] falling-edge flops"
  }
  if {[llength $divided] > 0} {
    puts "scan chain $index then has [llength $divided] rising-edge flops on a divided clock"
  }
  for {set turn 0} {$turn < [llength $chain] && [sync_first_stage [lindex $chain end]]} {incr turn} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  if {[sync_first_stage [lindex $chain end]]} {
    error "scan chain $index can only end on a synchronizer's first stage"
  }
  set previous [port_net scan_in\[$index\]]
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $flop QN]
  }
  connect_scan_out scan_out\[$index\] [lindex $chain end]
  puts [format "scan chain %2d on %-8s %5d flops, from %s to %s" $index $clock \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
