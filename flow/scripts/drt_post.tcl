# After detailed routing: clocks balanced on the extracted wires, and nets
# at the checker's markers routed again

source $::env(FLOW_SCRIPTS)/util.tcl

# Extracted parasitics of the routed wires, each corner
proc read_routed_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_2_balance.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Delay buffers of a clock from its port on, as the clock tree step put
# them on the port net
proc delay_chain {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set chain {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match ${clock}_delay* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst getFirstOutput] getNet]
  }
  return $chain
}

# Lag of the early clock's mean arrival behind the late clock's, at the
# slow and the fast corner
proc clock_lags {early late} {
  return [list [expr {[mean_latency $early max] - [mean_latency $late max]}] \
    [expr {[mean_latency $early min] - [mean_latency $late min]}]]
}

# Clocks balanced on the routed wires
# The clock tree step builds each early clock of CTS_BALANCE_CLOCKS to its
# late clock on the placement estimate, which prices the late clock's
# trunks slower than they extract while the delay chain keeps its delay.
# On the release 2.0 top, clk's registers came out 43 ps earlier at SS than
# that estimate had them, and 81 ps earlier than the global route's, so
# neither serves. The routed design is extracted here, and buffers are taken
# off the chain at the port until the larger of the lags at the slow and the
# fast corner is smallest. A buffer's delay differs between the corners more
# than the trunks' does, so one corner can keep up to a buffer's worth. The
# chain is taken apart by odb rather than remove_buffers, which strips every
# buffer, the clock tree too, when its list comes out empty.
if {[info exists ::env(CTS_BALANCE_CLOCKS)]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  read_routed_parasitics
  set changed 0
  foreach pair $::env(CTS_BALANCE_CLOCKS) {
    lassign [split $pair :] early late
    set chain [delay_chain $early]
    if {![llength $chain]} {
      error "clock $early has no delay buffers on its port net"
    }
    lassign [clock_lags $early $late] slow_lag fast_lag
    set first [get_pins [[lindex $chain 0] getName]/A]
    set tail [lindex $chain end]
    set last [get_pins [$tail getName]/[[[$tail getFirstOutput] getMTerm] getName]]
    set slow_step [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
    set fast_step [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / [llength $chain]}]
    set count 0
    set worst [expr {max(abs($slow_lag), abs($fast_lag))}]
    for {set trial 1} {$trial <= [llength $chain]} {incr trial} {
      set trial_worst [expr {max(abs($slow_lag - $trial * $slow_step), abs($fast_lag - $trial * $fast_step))}]
      if {$trial_worst < $worst} {
        set count $trial
        set worst $trial_worst
      }
    }
    puts [format "routed clock balance: %s lags %s by %.1f ps at the slow corner and %.1f ps at the fast one, %d buffers of %.1f / %.1f ps, %d taken off" \
      $early $late $slow_lag $fast_lag [llength $chain] $slow_step $fast_step $count]
    if {!$count} {
      continue
    }

    global_route -start_incremental
    set port_net [[[lindex $chain 0] findITerm A] getNet]
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set output_net [[$inst getFirstOutput] getNet]
      set loads {}
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $inst} {
          lappend loads $load
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach load $loads {
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $port_net
        [$load getInst] setDoNotTouch $kept
      }
      odb::dbNet_destroy $output_net
    }
    if {[$port_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$port_net getWire]
    }
    global_route -end_incremental
    set changed 1
  }
  if {$changed} {
    detailed_route {*}$::all_args
    read_routed_parasitics
    foreach pair $::env(CTS_BALANCE_CLOCKS) {
      lassign [split $pair :] early late
      lassign [clock_lags $early $late] slow_lag fast_lag
      puts [format "routed clock balance: %s lags %s by %.1f ps at the slow corner and %.1f ps at the fast one, %d buffers left" \
        $early $late $slow_lag $fast_lag [llength [delay_chain $early]]]
    }
  }
}

# Markers
# The router can stop with a few markers it could not clear, and sign-off
# allows none. The wires of the nets named at each marker are removed and
# those nets routed again, for a few rounds.
set marker_file $::env(REPORTS_DIR)/5_route_drc_check.rpt
for {set round 1} {$round <= 3} {incr round} {
  drt::check_drc -output_file $marker_file
  set channel [open $marker_file]
  set nets {}
  set markers 0
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS VDD_SNS}} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  puts "detailed route: $markers markers after round $round"
  set nets [lsort -unique $nets]
  if {!$markers || ![llength $nets]} {
    break
  }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route: [llength $nets] nets routed again"
  detailed_route {*}$::all_args
}

# Last setup misses
# Cells on the paths that keep less than FLOW_SETUP_ECO_MARGIN of setup
# slack on the extracted wires move to SLVT (flow/scripts/setup_eco.tcl).
if {[info exists ::env(FLOW_SETUP_ECO_MARGIN)]} {
  set_propagated_clock [all_clocks]
  if {![info exists ::env(CTS_BALANCE_CLOCKS)]} {
    define_process_corner -ext_model_index 0 X
  }
  read_routed_parasitics
  source $::env(FLOW_SCRIPTS)/setup_eco.tcl
}
