# Metal-only ECO on a routed level: the change file's logic is wired into
# spare cells of the level's spare map, and released cells only have input
# pins moved to other nets. No cell is added, removed, moved or resized.
# This step changes connectivity only. It writes the connected DEF and the
# list of nets whose pins changed, which eco/route_held.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
load_design 5_9_start.odb 5_9_start.sdc
source $::env(ECO_CHANGE)

# New nets take the ECO's name as a prefix
set net_prefix "$::env(ECO_NAME)_"
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
file mkdir $out
set log [open $out/eco.txt w]

proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released layout"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare map of the released layout
set spare_map {}
set channel [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 6 && ![string match #* $line]} {
    lassign $line cluster name master x y orient
    dict set spare_map $name [list $cluster $master $x $y $orient]
  }
}
close $channel

# Released nets that the change reads, before any edit
set released {}
foreach signal [array names eco_net] {
  lassign $eco_net($signal) kind name pin
  if {$kind ne "pin"} {
    error "eco: $signal must name a released pin"
  }
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  dict set released $signal $net
  note "source: $signal is [$net getName] ($name/$pin)"
}

# Free-running leaf nets of each clock
# A leaf is a net of the port's tree, reached through buffers and an even
# number of inverters, with a register clock pin on it. Leaves behind a
# clock gate or a mux are left out, since a new register must see every
# edge of its clock.
proc free_leaves {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaves {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
          set output [[$iterm getInst] findITerm Y]
          set output_net [$output getNet]
          if {$output_net ne "NULL"} {
            set flip [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
            lappend next [list $output_net $flip]
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
          lappend sinks [centre $iterm]
        }
      }
      if {[llength $sinks] && !$inverted} {
        lappend leaves [list $net $sinks]
      }
    }
    set front $next
  }
  return $leaves
}

foreach port {clk axil_clk} {
  set leaves($port) [free_leaves $port]
  note "clock: $port has [llength $leaves($port)] free-running leaf nets"
}

proc nearest_leaf {port point} {
  set best {}
  foreach leaf $::leaves($port) {
    lassign $leaf net sinks
    foreach sink $sinks {
      set length [distance $point $sink]
      if {![llength $best] || $length < [lindex $best 1]} {
        set best [list $net $length]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no free-running leaf of $port"
  }
  return $best
}

# Pins of every changed net, before and after
set before {}
proc remember {net} {
  if {$net eq "NULL" || [dict exists $::before [$net getName]]} {
    return
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  dict set ::before [$net getName] $pins
}

proc net_of {signal} {
  if {[dict exists $::released $signal]} {
    return [dict get $::released $signal]
  }
  set name "$::net_prefix$signal"
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    note "net: $name"
  }
  return $net
}

proc attach {iterm net} {
  remember [$iterm getNet]
  remember $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Spares
set used {}
foreach entry $eco_spares {
  lassign $entry name master pins
  if {![dict exists $spare_map $name]} {
    error "eco: $name is not in the spare map"
  }
  lassign [dict get $spare_map $name] cluster map_master map_x map_y
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master || $map_master ne $master} {
    error "eco: $name is [[$inst getMaster] getName], the change asks for $master"
  }
  if {[dict exists $used $name]} {
    error "eco: $name is used twice"
  }
  dict set used $name $cluster
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  set point [centre [lindex [$inst getITerms] 0]]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[lindex $signal 0] eq "clock"} {
      lassign [nearest_leaf [lindex $signal 1] [centre $iterm]] net length
      attach $iterm $net
      note "clock: $name/$pin on [$net getName], [format %.1f [to_um $length]] um from its nearest sink"
    } else {
      attach $iterm [net_of $signal]
    }
  }
  note "spare: $name $master cluster $cluster"
}

# Released input pins moved to other nets
foreach entry $eco_rewires {
  lassign $entry name pin signal
  set iterm [find_iterm $name $pin]
  if {[$iterm isOutputSignal]} {
    error "eco: $name/$pin is an output"
  }
  set was [[$iterm getNet] getName]
  attach $iterm [net_of $signal]
  note "rewire: $name/$pin from $was to [[net_of $signal] getName]"
}

# Every new net has one driver and a load
foreach net [$block getNets] {
  if {![string match $net_prefix* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "eco: [$net getName] has $drivers drivers and $loads loads"
  }
}

# Changed nets
# A new net, and a net that lost a pin and has no wire on the held layers,
# is routed anew. Every other changed net keeps its wire: the branch to a
# pin that it lost is cut, and its new pins get a branch of their own from
# its driver.
set lowest_held 99
foreach layer $::env(ECO_HELD_LAYERS) {
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  if {$level < $lowest_held} {
    set lowest_held $level
  }
}

proc on_held_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level >= $::lowest_held} {
      return 1
    }
  }
  return 0
}

set routes [open $out/eco_nets.txt w]
set keep_count 0
set full_count 0
foreach name [lsort [dict keys $before]] {
  set net [$block findNet $name]
  set now {}
  foreach iterm [$net getITerms] {
    lappend now [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set was [dict get $before $name]
  set lost {}
  foreach pin $was {
    if {$pin ni $now} {
      lappend lost $pin
    }
  }
  set gained {}
  foreach pin $now {
    if {$pin ni $was} {
      lappend gained $pin
    }
  }
  if {[string match $net_prefix* $name] || ([llength $lost] && ![on_held_layers $net])} {
    puts $routes "full [list $name]"
    incr full_count
    continue
  }
  incr keep_count
  foreach pin $lost {
    set box [[find_iterm {*}$pin] getBBox]
    puts $routes "cut [list $name] [list $pin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[llength $gained]} {
    # The branch starts at the driver, whose pin leaves the router more
    # ways in beside the wire that is already on it than a load's does
    set best {}
    foreach pin $now {
      if {$pin ni $gained && [[find_iterm {*}$pin] isOutputSignal]} {
        set best [list $pin]
      }
    }
    if {![llength $best]} {
      error "eco: $name has no driver to branch from"
    }
    puts $routes "branch [list $name] [list [lindex $best 0]] [list $gained]"
  }
  note "kept: $name keeps its wire, [llength $lost] pins cut, [llength $gained] pins added"
}
close $routes
note "routes: $full_count nets routed anew, $keep_count nets keep their wire"

# Spares used, for the spare map of the ECO
set channel [open $out/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
  puts $channel "$name [dict get $used $name]"
}
close $channel

write_def $::env(RESULTS_DIR)/5_9_connected.def
write_db $::env(RESULTS_DIR)/5_9_connected.odb
close $log
