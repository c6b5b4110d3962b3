# Scan chain stitching by location, after the first global placement

source $::env(FLOW_SCRIPTS)/util.tcl

set block [flow_block]
set db [ord::get_db]
# SCAN_CHAINS lists pairs of chain index and clock port. A chain holds only
# flops of its clock. A chain of the level's own is a snake whose bands
# start and end at SCAN_EDGE, and a chain that runs on into a partition gets
# a segment of the level's flops ahead of it.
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

# Buffers left without loads, back to the port, whose net stays
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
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

# Partition behind each chain
# The netlist joins scan_in[k] to a partition's scan input, directly or
# through buffers, when chain k runs on through that partition. The chain's
# own flops then form a segment ahead of the partition's chain, which ends
# at the partition's scan_out. Each partition's stitch wrote its chain
# lengths beside its placement.
proc partition_input {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {$depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
      set found [partition_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc pin_centre {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach {index clock} $chain_plan {
  set feeds [partition_input [port_net scan_in\[$index\]] 0]
  if {$feeds eq ""} {
    continue
  }
  set partition [[$feeds getInst] getMaster]
  if {![regexp {^scan_in\[(\d+)\]$} [[$feeds getMTerm] getName] -> inner]} {
    error "scan_in\[$index\] feeds [[$feeds getInst] getName]/[[$feeds getMTerm] getName], not a scan input"
  }
  set table_file $::env(FLOW_VIEWS)/[$partition getName]/place/scan_chains.txt
  if {![file exists $table_file]} {
    error "no chain lengths of [$partition getName] in $table_file"
  }
  set table [open $table_file]
  foreach line [split [read $table] \n] {
    if {[llength $line] == 3 && [lindex $line 0] == $inner} {
      set behind($index) [lindex $line 2]
    }
  }
  close $table
  if {![info exists behind($index)]} {
    error "$table_file has no chain $inner"
  }
  set partition_pin($index) $feeds
  set chain_end($index) [pin_centre [$feeds getBBox]]
}

# Chains of each clock
proc distance {point other} {
  return [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
}

# Order of a segment: a walk to the nearest flop left, from its end at the
# partition's pin, read backwards
proc walk_to {flops end} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop [inst_centre $flop]]
  }
  set order {}
  set here $end
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set position 0
    foreach item $left {
      set gap [distance [lindex $item 1] $here]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $position
      }
      incr position
    }
    lassign [lindex $left $best] flop here
    set order [linsert $order 0 $flop]
    set left [lreplace $left $best $best]
  }
  return $order
}

foreach clock $clock_names {
  set indexes [lmap {index chain_clock} $chain_plan {
    if {$chain_clock ne $clock} continue
    set index
  }]
  if {![info exists members($clock)]} {
    error "no scan flops on clock $clock"
  }
  set through [lmap index $indexes {
    if {![info exists behind($index)]} continue
    set index
  }]

  # Chains of their own: split by location along the entry edge
  if {![llength $through]} {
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
    continue
  }

  # Segments ahead of the partitions: sizes that bring every chain of the
  # clock to the same length, to within one flop
  set total [llength $members($clock)]
  foreach index $indexes {
    if {![info exists behind($index)]} {
      set behind($index) 0
      set chain_end($index) [pin_centre [[[flow_block] findBTerm scan_out\[$index\]] getBBox]]
    }
    incr total $behind($index)
  }
  set chains [llength $indexes]
  set part 0
  foreach index $indexes {
    set size($index) [expr {$total / $chains + ($part < $total % $chains) - $behind($index)}]
    if {$size($index) < 0} {
      error "chain $index is longer behind its segment ($behind($index)) than the balanced $total / $chains"
    }
    set segment($index) {}
    incr part
  }

  # Each flop to the nearest chain end with room left
  set pairs {}
  foreach flop $members($clock) {
    set centre [inst_centre $flop]
    foreach index $indexes {
      lappend pairs [list [distance $centre $chain_end($index)] $flop $index]
    }
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair reach flop index
    if {[info exists taken($flop)] || [llength $segment($index)] >= $size($index)} {
      continue
    }
    set taken($flop) $index
    lappend segment($index) $flop
  }

  # Swaps between two segments while they shorten the sum of distances
  foreach flop $members($clock) {
    set centre [inst_centre $flop]
    foreach index $indexes {
      set gap($flop,$index) [distance $centre $chain_end($index)]
    }
  }
  set swaps 0
  for {set sweep 0} {$sweep < 200} {incr sweep} {
    set swapped 0
    foreach a $indexes {
      foreach b $indexes {
        if {$a >= $b || ![llength $segment($a)] || ![llength $segment($b)]} {
          continue
        }
        set best_a {1e30 {}}
        foreach flop $segment($a) {
          set change [expr {$gap($flop,$b) - $gap($flop,$a)}]
          if {$change < [lindex $best_a 0]} {
            set best_a [list $change $flop]
          }
        }
        set best_b {1e30 {}}
        foreach flop $segment($b) {
          set change [expr {$gap($flop,$a) - $gap($flop,$b)}]
          if {$change < [lindex $best_b 0]} {
            set best_b [list $change $flop]
          }
        }
        if {[lindex $best_a 0] + [lindex $best_b 0] < -0.5} {
          set from_a [lindex $best_a 1]
          set from_b [lindex $best_b 1]
          set segment($a) [lreplace $segment($a) [lsearch -exact $segment($a) $from_a] \
            [lsearch -exact $segment($a) $from_a] $from_b]
          set segment($b) [lreplace $segment($b) [lsearch -exact $segment($b) $from_b] \
            [lsearch -exact $segment($b) $from_b] $from_a]
          incr swapped
        }
      }
    }
    incr swaps $swapped
    if {!$swapped} {
      break
    }
  }

  set wire 0.0
  foreach index $indexes {
    foreach flop $segment($index) {
      set wire [expr {$wire + $gap($flop,$index)}]
    }
    set chain_of($index) [walk_to $segment($index) $chain_end($index)]
  }
  puts [format "scan segments on %s: %d flops of this level and %d behind them in %d chains, %d swaps, %.0f um from the flops to their chain ends" \
    $clock [llength $members($clock)] [expr {$total - [llength $members($clock)]}] $chains $swaps $wire]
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
# Chain lengths for the level above
set table [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $table "# chain clock flops"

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
  # A synchronizer's first stage leaves the end of the chain, or of the
  # segment ahead of a partition, for the head of the rising-edge flops
  for {set turn 0} {$turn < [llength $rising] && [sync_first_stage [lindex $rising end]]} {incr turn} {
    set rising [linsert [lrange $rising 0 end-1] 0 [lindex $rising end]]
  }
  set chain [concat $falling $divided $rising]
  if {[llength $falling] > 0} {
    puts "scan chain $index starts with [llength $falling] falling-edge flops"
  }
  if {[llength $divided] > 0} {
    puts "scan chain $index then has [llength $divided] rising-edge flops on a divided clock"
  }
  if {[llength $chain] && [sync_first_stage [lindex $chain end]]} {
    error "scan chain $index can only end on a synchronizer's first stage"
  }
  if {![llength $chain] && ![info exists partition_pin($index)]} {
    error "scan chain $index holds no flops"
  }

  set previous [port_net scan_in\[$index\]]
  set here [pin_centre [[[flow_block] findBTerm scan_in\[$index\]] getBBox]]
  set wire 0.0
  foreach flop $chain {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $flop QN]
    set wire [expr {$wire + [distance $here [inst_centre $flop]]}]
    set here [inst_centre $flop]
  }
  set length [llength $chain]
  puts $table "$index $clock $length"

  # Chains of their own end at their scan output
  if {![info exists partition_pin($index)]} {
    connect_scan_out scan_out\[$index\] [lindex $chain end]
    set wire [expr {$wire + [distance $here [pin_centre [[[flow_block] findBTerm scan_out\[$index\]] getBBox]]]}]
    puts [format "scan chain %2d on %-8s %5d flops, from %s to %s, %.0f um" $index $clock \
      $length [[lindex $chain 0] getName] [[lindex $chain end] getName] $wire]
    continue
  }

  # A segment ends at the partition's scan input, in place of the port's
  # net and any buffers that the netlist had on it
  set pin $partition_pin($index)
  if {$length} {
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $previous
    remove_idle_buffers $old_net
  }
  set wire [expr {$wire + [distance $here $chain_end($index)]}]
  puts [format "scan chain %2d on %-8s %5d flops, %.0f um, then %s %s with %d: %d in all" $index $clock \
    $length $wire [[$pin getInst] getName] [[$pin getMTerm] getName] $behind($index) [expr {$length + $behind($index)}]]
}
close $table
