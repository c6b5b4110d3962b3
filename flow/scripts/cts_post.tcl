# After the clock tree: constraints again, memory clocks checked, setup and
# hold repair

source $::env(FLOW_SCRIPTS)/util.tcl

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clocks built to a common latency
# The tree builder balances each clock on its own. For each pair early:late
# in CTS_BALANCE_CLOCKS, buffers go one at a time onto the early clock's
# port net until it lags the other clock's registers by less than half a
# buffer. They are kept from later repairs. The estimate prices the late
# clock's trunks slower than they extract, so once routed the chain comes
# out late, and buffers are taken off it again on the extracted wires
# (drt_post.tcl).
if {[info exists ::env(CTS_BALANCE_CLOCKS)]} {
  foreach pair $::env(CTS_BALANCE_CLOCKS) {
    lassign [split $pair :] early late
    set port [lindex [get_property [get_clocks $early] sources] 0]
    set target [mean_latency $late]
    set gap [expr {$target - [mean_latency $early]}]
    set step 0.0
    set chain 0
    while {$gap > $step / 2.0} {
      if {$chain >= 40} {
        error "clock $early is still [format %.1f $gap] ps ahead of $late after $chain buffers"
      }
      set buffer [insert_buffer -net [get_name [get_nets -of_objects $port]] \
        -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -buffer_name ${early}_delay -net_name ${early}_delay]
      set_dont_touch $buffer
      incr chain
      estimate_parasitics -placement
      set left [expr {$target - [mean_latency $early]}]
      set step [expr {$gap - $left}]
      set gap $left
    }
    puts [format "clock balance: %d buffers on %s, %.1f ps from %s" $chain $early $gap $late]
  }
  detailed_placement
  estimate_parasitics -placement
  balanced_clock_hold_uncertainty
}

# Memory clock pins on the register tree
# A memory clocked apart from its registers costs hold buffers at every
# input, or setup at its outputs. Each memory clock pin (every port of a
# register file, each behind its own gate) must arrive within the
# registers' own spread, widened by the tree's skew limit. Spare flops have
# their clock tied off, so they have no arrival and stay out of the spread.
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string match spare_* [get_name $cell]]} {
    continue
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "register clock pin [get_full_name $pin] has no clock arrival"
  }
  lappend register_arrivals $arrival
}
set memory_arrivals {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    lappend memory_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
if {[llength $memory_arrivals]} {
  set early [expr {[tcl::mathfunc::min {*}$register_arrivals] - $::env(CTS_SKEW_LIMIT)}]
  set late [expr {[tcl::mathfunc::max {*}$register_arrivals] + $::env(CTS_SKEW_LIMIT)}]
  puts [format "clock tree: registers from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
  foreach {name arrival} $memory_arrivals {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "memory clock $name has no clock arrival"
    }
    puts [format "clock tree: memory clock %s at %.1f ps" $name $arrival]
    if {$arrival < $early || $arrival > $late} {
      error [format "memory clock %s at %.1f ps lies off the register tree (%.1f to %.1f ps)" \
        $name $arrival $early $late]
    }
  }
}

port_hold_margin
puts "before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Setup and hold repair, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
