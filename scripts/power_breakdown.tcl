# Instance power of one sign-off level, split for the power breakdown

# Same inputs as the sign-off power run
set run $::env(POWER_RUN)
set out $::env(POWER_TABLE)
namespace eval ::so {}
set script [open $run/power/power.tcl]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $script

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source ports.sdc
source $::so::annotate

# Cell kinds
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return fill }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} { return register }
  if {[regexp {^(BUF|INV|HB)} $name]} { return buffer }
  return logic
}

# Clock paths
# Walk back from a clock pin through buffers, inverters and clock gates.
# Every cell passed is part of the clock network. The walk stops at a port
# or at any other cell, which is then the root.
set block [ord::get_db_block]
array set clock_cell {}
array set net_trace {}
proc trace {net} {
  global net_trace clock_cell
  if {$net eq "NULL"} { return {0 none} }
  set key [$net getName]
  if {[info exists net_trace($key)]} { return $net_trace($key) }
  set result {0 none}
  if {[llength [$net getBTerms]]} { set result [list 0 port:[[lindex [$net getBTerms] 0] getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set kind [kind [$driver getMaster]]
    if {$kind eq "buffer" || $kind eq "gate"} {
      set clock_cell([$driver getName]) 1
      set input [expr {$kind eq "gate" ? "CLK" : "A"}]
      set result [trace [[$driver findITerm $input] getNet]]
      if {$kind eq "gate"} { set result [list 1 [$driver getName]] }
    } else {
      set result [list 0 cell:[$driver getName]]
    }
  }
  set net_trace($key) $result
  return $result
}

# Macros and partitions have clock pins of their own names (clk, rclk, wclk, sns_clk).
proc is_clock_pin {name} { regexp -nocase {^([rw]|sns_)?clk$} $name }

array set gating {}
foreach inst [$block getInsts] {
  set kind [kind [$inst getMaster]]
  if {$kind in {register gate}} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { set gating([$inst getName]) [trace [$clock getNet]] }
  } elseif {$kind eq "macro"} {
    foreach iterm [$inst getITerms] {
      if {[is_clock_pin [[$iterm getMTerm] getName]]} { trace [$iterm getNet] }
    }
  }
}

# Buffer chains
# A buffer is placed by where its chain of buffers starts (a port or other
# logic) and what it ends at (a macro pin, a register or other logic).
proc bus_name {name} { regsub -all {\[\d+\]} $name {} }

proc chain_start {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return none }
  if {[llength [$net getBTerms]]} { return "port [bus_name [[lindex [$net getBTerms] 0] getName]]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[kind [$driver getMaster]] eq "buffer"} { return [chain_start $driver] }
    return logic
  }
  return none
}

proc chain_ends {inst} {
  set ends {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { lappend ends "port [bus_name [[lindex [$net getBTerms] 0] getName]]" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      switch [kind $master] {
        macro { lappend ends "[$master getName] [bus_name [[$iterm getMTerm] getName]]" }
        register { lappend ends register }
        buffer { lappend ends {*}[chain_ends $load] }
        default { lappend ends logic }
      }
    }
  }
  return [lsort -unique $ends]
}

# Power with the sign-off activity
set dbu [$block getDbUnitsPerMicron]
array set row {}
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  set db [sta::sta_to_db_inst $inst]
  set master [$db getMaster]
  set name [$db getName]
  set kind [kind $master]
  if {[info exists clock_cell($name)]} { set kind clock_$kind }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set data_density 0
  set clock_density 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [get_property $pin lib_pin_name]
    set density [lindex [get_property $pin activity] 0]
    if {[is_clock_pin $port]} { set clock_density $density }
    if {$port in {QN Q}} { set data_density $density }
  }
  lassign [list 0 -] gated root
  if {[info exists gating($name)]} { lassign $gating($name) gated root }
  set context ""
  if {[kind $master] eq "buffer" && ![info exists clock_cell($name)]} {
    set ends [chain_ends $db]
    if {[lsearch -not $ends logic] >= 0} { set ends [lsearch -all -inline -not $ends logic] }
    if {[lsearch -not $ends register] >= 0} { set ends [lsearch -all -inline -not $ends register] }
    set context "[chain_start $db] > [join $ends {, }]"
  }
  set row($name) [list $name [$master getName] $kind $area {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2] \
    $clock_density $data_density $gated $root $context]
}

# Clock pin share
# All other pins of registers and macros are set still, so what remains of
# their internal power is the clock pin's. Duty stays as annotated because
# the when-conditions of the clock pin tables depend on it.
# Every setting drops the propagated activity, so all duties are read first.
set still {}
foreach inst $leaves {
  set kind [kind [[sta::sta_to_db_inst $inst] getMaster]]
  if {$kind ni {register macro}} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[is_clock_pin [get_property $pin lib_pin_name]]} continue
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still { sta::set_power_pin_activity $pin 0 $duty }
set table [open $out w]
puts $table [join {instance cell kind area_um2 internal_w switching_w leakage_w clock_pin_w clock_density q_density gated clock_root context} \t]
foreach inst $leaves {
  set db [sta::sta_to_db_inst $inst]
  set name [$db getName]
  set clock_pin ""
  if {[kind [$db getMaster]] in {register macro}} {
    set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  }
  lassign $row($name) name cell kind area internal switching leakage clock_density data_density gated root context
  puts $table [join [list $name $cell $kind $area $internal $switching $leakage $clock_pin $clock_density $data_density $gated $root $context] \t]
}
close $table
