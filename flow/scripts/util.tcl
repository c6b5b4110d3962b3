# Procedures common to the floorplan, scan and report scripts

proc flow_block {} {
  return [ord::get_db_block]
}

proc flow_dbu {} {
  return [[flow_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [flow_dbu])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [flow_dbu]}]
}

# Core area in microns as {x0 y0 x1 y1}
proc core_box {} {
  set core [[flow_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] \
    [to_um [$core xMax]] [to_um [$core yMax]]]
}

proc die_box {} {
  set die [[flow_block] getDieArea]
  return [list [to_um [$die xMin]] [to_um [$die yMin]] \
    [to_um [$die xMax]] [to_um [$die yMax]]]
}

# Site width and row height of the core rows, in microns
proc row_pitch {} {
  set site [[lindex [[flow_block] getRows] 0] getSite]
  return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
}

# Round a coordinate down onto the row grid that starts at the core origin
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Instances whose master matches a glob pattern, sorted by name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Whether every signal pin of an instance on a layer of the given direction
# (HORIZONTAL or VERTICAL) is centred on a track of its layer. The router
# finds no access to the macros' narrow pins off the centre.
proc pins_on_tracks {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set mpins [$mterm getMPins]
    if {[$mterm getSigType] in {POWER GROUND} || ![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set name [$layer getName]
    if {![info exists ::flow_tracks($name)]} {
      set grid [[flow_block] findTrackGrid $layer]
      set ::flow_tracks($name) [expr {$direction eq "HORIZONTAL" \
        ? [lsort -integer -unique [$grid getGridY]] : [lsort -integer -unique [$grid getGridX]]}]
    }
    set box [$iterm getBBox]
    lassign [expr {$direction eq "HORIZONTAL" ? [list [$box yMin] [$box yMax]] \
      : [list [$box xMin] [$box xMax]]}] low high
    set centre [expr {($low + $high) / 2}]
    set below [lsearch -sorted -integer -bisect $::flow_tracks($name) [expr {$centre + 1}]]
    if {$below < 0 || abs([lindex $::flow_tracks($name) $below] - $centre) > 1} {
      return 0
    }
  }
  return 1
}

# Whether an instance overlaps a macro that is already fixed
proc overlaps_placed_macro {inst} {
  set box [$inst getBBox]
  foreach other [[flow_block] getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] ne "BLOCK" || [$other getPlacementStatus] ne "FIRM"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Place a macro with the lower left corner of its oriented outline at x y
# (microns) and fix it there. The corner stays on the site and row grid, at
# the grid point nearest x y where the macro's pins lie on the tracks of
# their layers, without which the router finds no access to them.
proc place_macro_at {inst x y orient} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [row_pitch] site_width row_height
  lassign [master_size $inst] width height
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set x [snap_down $x $core_x0 $site_width]
  set y [snap_down $y $core_y0 $row_height]
  $inst setOrient $orient
  foreach {axis direction pitch low high} [list y HORIZONTAL $row_height $core_y0 [expr {$core_y1 - $height}] \
      x VERTICAL $site_width $core_x0 [expr {$core_x1 - $width}]] {
    set start [set $axis]
    set found 0
    for {set step 0} {$step <= 64 && !$found} {incr step} {
      foreach sign {-1 1} {
        set value [expr {$start + $sign * $step * $pitch}]
        if {$value < $low - 1e-6 || $value > $high + 1e-6} {
          continue
        }
        set $axis $value
        $inst setLocation [to_dbu $x] [to_dbu $y]
        if {![overlaps_placed_macro $inst] && [pins_on_tracks $inst $direction]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "no place near [format %.3f $start] um puts the pins of [$inst getName] on their tracks"
    }
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-48s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
    $orient [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Block ports whose names match any of the glob patterns
proc port_names {args} {
  set names {}
  foreach bterm [[flow_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# The net on a block port, made when the netlist left the port unconnected
proc port_net {name} {
  set block [flow_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Instance name without the escapes that the netlist reader keeps
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Soft placement blockage in microns: global placement keeps out, and
# buffers that repairs add later may still go in
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [flow_block] \
    [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
  puts [format "soft blockage %8.3f %8.3f to %8.3f %8.3f" $x0 $y0 $x1 $y1]
  return $blockage
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Mean arrival of a clock at its own registers, late (max) or early (min).
# Macros, clock gates and registers that drive a clock are left out. With
# both corners loaded, the late arrival is the slow corner's and the early
# one the fast corner's.
proc mean_latency {clock {min_max max}} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend latencies [get_property $pin arrival_${min_max}_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Hold uncertainty on the paths from a clock into one whose tree was built
# to its latency with delay buffers (CTS_BALANCE_CLOCKS), for a balance that
# leaves more than the constraints' own uncertainty covers
proc balanced_clock_hold_uncertainty {} {
  if {![info exists ::env(CTS_BALANCE_CLOCKS)]} {
    return
  }
  foreach pair $::env(CTS_BALANCE_CLOCKS) {
    lassign [split $pair :] early late
    set_clock_uncertainty -hold $::env(CTS_BALANCE_HOLD_UNCERTAINTY) \
      -from [get_clocks $late] -to [get_clocks $early]
  }
}

# Extra hold margin at the input ports of the clocks named in
# FLOW_PORT_HOLD_MARGIN (CLOCK:PS ...). A port's budget counts from the
# register nearest the clock's mean arrival. At the top that mean is taken
# over the top's own registers, since the partitions enter as timing views,
# while in the chip it is taken over the partitions' registers too, which
# the tree reaches later. The inputs of such a clock are repaired against a
# minimum delay lowered by the margin, so that they hold against either
# reference. The reference is the same register that the constraints chose.
proc port_hold_margin {} {
  if {![info exists ::env(FLOW_PORT_HOLD_MARGIN)]} {
    return
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  # An entry that names a port in place of a clock sets that port's own
  # margin, 0 for none
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  set own {}
  foreach entry $::env(FLOW_PORT_HOLD_MARGIN) {
    lassign [split $entry :] name margin
    if {$name ni $clock_names} {
      set ports [get_ports -quiet $name]
      if {![llength $ports]} {
        error "port hold margin: $name is neither a clock nor a port"
      }
      foreach port $ports {
        dict set own [get_full_name $port] $margin
      }
    }
  }
  dict for {name margin} $own {
    if {$margin > 0} {
      set path [lindex [find_timing_paths -from [get_ports $name] -path_delay min -group_path_count 1] 0]
      set clock [get_name [get_property $path startpoint_clock]]
      set_input_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$margin}] [get_ports $name]
    }
    puts "port hold margin: $margin ps on $name"
  }
  foreach entry $::env(FLOW_PORT_HOLD_MARGIN) {
    lassign [split $entry :] name margin
    if {$name ni $clock_names} {
      continue
    }
    set ports {}
    foreach port [all_inputs] {
      if {[get_full_name $port] in $sources || [dict exists $own [get_full_name $port]]} {
        continue
      }
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set clock [get_property [lindex $paths 0] startpoint_clock]
      if {$clock ne "" && [get_name $clock] eq $name} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      error "port hold margin: no input port is timed by clock $name"
    }
    set_input_delay {*}[at_mean_arrival $name] -min -add_delay [expr {-$margin}] $ports
    puts "port hold margin: $margin ps on [llength $ports] inputs of $name"
  }
}

# Spare cells of the level, with their cluster number, sorted by name
proc spare_insts {} {
  set spares {}
  foreach inst [insts_of_master *] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Spare map: one line a cell with its cluster, name, master, lower-left
# corner in microns and orientation
proc write_spare_map {path header} {
  set channel [open $path w]
  foreach line $header {
    puts $channel "# $line"
  }
  puts $channel [format "# %-7s %-16s %-24s %9s %9s %s" cluster name master x_um y_um orient]
  foreach inst [spare_insts] {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    puts $channel [format "%-9d %-16s %-24s %9.3f %9.3f %s" [scan $cluster %d] [$inst getName] \
      [[$inst getMaster] getName] [to_um $x] [to_um $y] [$inst getOrient]]
  }
  close $channel
}
