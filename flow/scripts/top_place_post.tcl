# After the top's global placement: a buffer at every port, then the spares
#
# Timing-driven placement rebuffers nets, and at 909 ps it took the buffer
# off s_axis_tvalid, which then drove logic straight from the pin, which
# sign-off fails (every port that switches needs a buffer). Each signal
# port gets its buffer back where it has none, and every port buffer is
# kept from later repairs.

source $::env(FLOW_SCRIPTS)/util.tcl

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set kept 0
set added 0
foreach bterm [[flow_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # The clock pins and the scan ports, which buffer_ports leaves alone
  # since the SDC holds them by case analysis, keep their connections.
  set name [$bterm getName]
  if {[string match scan_* $name] \
    || $name in [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads]} {
      continue
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      set buffer [lindex $loads 0]
    } else {
      set buffer [[ord::get_db_block] findInst [get_name [insert_buffer -net $name \
        -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer_$name -net_name port_net_$name]]]
      incr added
      puts "port buffers: $name drove [llength $loads] loads without a buffer"
    }
  } else {
    # A constant output, tied off, does not switch and keeps its tie cell
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    if {[is_buffer $driver]} {
      set buffer $driver
    } else {
      set buffer [[ord::get_db_block] findInst [get_name [insert_buffer -net $name \
        -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer_$name -net_name port_net_$name]]]
      incr added
      puts "port buffers: $name driven by [[$driver getMaster] getName] without a buffer"
    }
  }
  $buffer setDoNotTouch 1
  incr kept
}
puts "port buffers: $kept kept from repair, $added added"

source $::env(FLOW_SCRIPTS)/spares.tcl
