# Threshold swap on the last setup misses after detailed routing
#
# Repair works on estimates, and after extraction a few paths can still
# miss setup at the slow corner by some ps. The cells of each path that has
# less than FLOW_SETUP_ECO_MARGIN (ps) of slack move to SLVT, a few rounds
# at most. An SLVT cell has the footprint and pins of its RVT and LVT twins,
# so the wires stay as routed. A cell whose own hold slack is under
# FLOW_SETUP_ECO_HOLD_GUARD (ps) keeps its threshold, since SLVT also makes
# it faster at the fast corner. A round that takes the worst hold slack
# below the lower of its start and FLOW_SETUP_ECO_HOLD_FLOOR (ps) is undone.

proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set margin $::env(FLOW_SETUP_ECO_MARGIN)
set hold_floor [expr {[info exists ::env(FLOW_SETUP_ECO_HOLD_FLOOR)] ? $::env(FLOW_SETUP_ECO_HOLD_FLOOR) : 5}]
set hold_guard [expr {[info exists ::env(FLOW_SETUP_ECO_HOLD_GUARD)] ? $::env(FLOW_SETUP_ECO_HOLD_GUARD) : 15}]
set registers [expr {[info exists ::env(FLOW_SETUP_ECO_REGISTERS)] && $::env(FLOW_SETUP_ECO_REGISTERS)}]

# Hold slack at a pin in ps, as the timer reports it in user units
proc pin_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
set setup_start [worst_setup]
set hold_start [worst_hold]
set hold_limit [expr {min($hold_start, $hold_floor)}]
set swapped_total 0
puts [format "setup ECO: worst setup %.1f ps, worst hold %.1f ps before" $setup_start $hold_start]

for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max [sta::time_ui_sta $margin] \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set swaps {}
  foreach path $paths {
    # A clock gate at the end of the path moves too, for its setup time. Its
    # own delay then shifts the registers behind it, which the round's hold
    # check covers. With FLOW_SETUP_ECO_REGISTERS set, so does a register,
    # whose setup time at SS is about 30 ps in RVT against 20 in SLVT,
    # unless its output is short of hold.
    set end_pin [get_property $path endpoint]
    set end_inst [[ord::get_db_block] findInst [get_full_name [get_property $end_pin instance]]]
    if {$end_inst ne "NULL" && ![dict exists $swaps [$end_inst getName]]} {
      set end_master [[$end_inst getMaster] getName]
      set twin [slvt_twin [$end_inst getMaster]]
      set end_hold 1e9
      foreach output [get_pins -quiet -of_objects [get_cells [$end_inst getName]] -filter "direction == output"] {
        set end_hold [expr {min($end_hold, [pin_hold_slack $output])}]
      }
      if {$twin ne "NULL" && ([string match ICG* $end_master] \
        || ($registers && [string match SDF* $end_master] && $end_hold >= $hold_guard))} {
        dict set swaps [$end_inst getName] [$end_inst getMaster]
        $end_inst swapMaster $twin
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
        continue
      }
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "NULL" || [pin_hold_slack $pin] < $hold_guard} {
        continue
      }
      dict set swaps [$inst getName] [$inst getMaster]
      $inst swapMaster $twin
    }
  }
  if {![dict size $swaps]} {
    break
  }
  set setup_now [worst_setup]
  set hold_now [worst_hold]
  puts [format "setup ECO: round %d, %d paths, %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps" \
    $round [llength $paths] [dict size $swaps] $setup_now $hold_now]
  if {$hold_now < $hold_limit} {
    dict for {name master} $swaps {
      [[ord::get_db_block] findInst $name] swapMaster $master
    }
    puts [format "setup ECO: round %d undone, worst hold %.1f ps below %.1f ps" $round $hold_now $hold_limit]
    break
  }
  incr swapped_total [dict size $swaps]
}
puts [format "setup ECO: %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps after" \
  $swapped_total [worst_setup] [worst_hold]]
