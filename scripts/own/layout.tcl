# Floorplan targets on a level's final or placed DEF

set level $::env(OWN_LEVEL)
set failures 0

proc fail {text} {
  global failures level
  incr failures
  puts "FAIL layout $level: $text"
}

proc pass {text} {
  global level
  puts "PASS layout $level: $text"
}

proc note {text} {
  global level
  puts "note: layout $level: $text"
}

foreach path [concat $::env(OWN_LEFS) [list $::env(OWN_DEF)]] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {$failures} {
  exit 1
}

foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "layout $level: [file normalize $::env(OWN_DEF)]"

# Targets of the specification
set utilization_target 54.0
set channel_limit 12.0
set slvt_limit 35.0
set keep_out 4.0
set barred_top_level 6
set sensor_supplies {VDD_SNS VSS}
set strap_layers {M8 M9}

# The floorplan check holds placed partitions within 6 points of the target.
set utilization_band 6.0

# Pin access reaches 0.336 um into the sensor body on M4.
set pin_access 0.5

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# A master's box placed with the instance's location and orientation
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  lassign [box_um $box] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
}

proc physical_only {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[physical_only $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# SLVT share, counted over logic cells
if {$cells == 0} {
  fail "no standard cells in the DEF"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "FIGURE slvt_pct_%s %.1f" $level $share]
  set text [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $slvt_limit]
  if {$share <= $slvt_limit} {
    pass $text
  } else {
    fail $text
  }
}

# Partition utilization: standard cells (tap cells in, fill and decap out)
# plus macros over the core
set sensor_master $::env(OWN_SENSOR_MASTER)
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$::env(OWN_KIND) eq "partition"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "FIGURE utilization_pct_%s %.1f" $level $utilization]
  set text [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_target]
  if {abs($utilization - $utilization_target) <= $utilization_band} {
    pass "$text, within $utilization_band points"
  } else {
    fail "$text, more than $utilization_band points off"
  }
}

if {$::env(OWN_KIND) ne "top"} {
  puts [expr {$failures ? "FAIL layout $level: $failures problems" : "PASS layout $level"}]
  exit [expr {$failures ? 1 : 0}]
}

# Channels between partitions
# Partitions side by side leave channels, which must be plain and narrow.
# Partitions above and below each other leave the spine, which holds the
# top's own logic and is reported only.
set partitions {}
set sensor ""
foreach inst $blocks {
  if {[[$inst getMaster] getName] eq $sensor_master} {
    set sensor $inst
  } else {
    lappend partitions [list [$inst getName] [box_um [$inst getBBox]]]
  }
}
if {[llength $partitions] < 2} {
  fail "[llength $partitions] partitions in the DEF"
}

proc between {axis a b others} {
  # Gap from a to b along axis (0 for x, 1 for y) with overlap across it,
  # and no other partition in between
  lassign $a name_a box_a
  lassign $b name_b box_b
  set low [lindex $box_a [expr {$axis + 2}]]
  set high [lindex $box_b $axis]
  if {$high < $low} {
    return ""
  }
  set across [expr {1 - $axis}]
  set from [expr {max([lindex $box_a $across], [lindex $box_b $across])}]
  set to [expr {min([lindex $box_a [expr {$across + 2}]], [lindex $box_b [expr {$across + 2}]])}]
  if {$to <= $from} {
    return ""
  }
  foreach other $others {
    lassign $other name_c box_c
    if {$name_c eq $name_a || $name_c eq $name_b} {
      continue
    }
    if {[lindex $box_c $axis] < $high && [lindex $box_c [expr {$axis + 2}]] > $low
        && [lindex $box_c $across] < $to && [lindex $box_c [expr {$across + 2}]] > $from} {
      return ""
    }
  }
  return [list [expr {$high - $low}] $from $to]
}

set channels 0
foreach a $partitions {
  foreach b $partitions {
    set gap [between 0 $a $b $partitions]
    if {$gap ne ""} {
      incr channels
      lassign $gap width from to
      set text [format "channel %s | %s: %.2f um wide over y %.1f to %.1f (limit %.0f um)" \
        [lindex $a 0] [lindex $b 0] $width $from $to $channel_limit]
      if {$width <= $channel_limit + 1e-6} {
        pass $text
      } else {
        fail $text
      }
    }
    set gap [between 1 $a $b $partitions]
    if {$gap ne ""} {
      lassign $gap height from to
      puts [format "layout %s: spine %s / %s: %.2f um tall over x %.1f to %.1f" $level \
        [lindex $b 0] [lindex $a 0] $height $from $to]
    }
  }
}
if {$channels == 0} {
  fail "no channel found between partitions side by side"
}

# Sensor placement
if {$sensor eq ""} {
  fail "no instance of $sensor_master"
  exit 1
}
set sensor_name [$sensor getName]
set body [box_um [$sensor getBBox]]
puts [format "layout %s: %s at %.3f %.3f to %.3f %.3f, %s" $level $sensor_name {*}$body [$sensor getPlacementStatus]]
if {![$sensor isPlaced]} {
  fail "$sensor_name is not placed"
}
set below -1e9
set above 1e9
foreach partition $partitions {
  lassign $partition name box
  if {[overlap $box [grow $body $keep_out]]} {
    fail "partition $name overlaps the sensor or its keep-out"
  }
  if {[lindex $box 0] < [lindex $body 2] && [lindex $box 2] > [lindex $body 0]} {
    if {[lindex $box 3] <= [lindex $body 1]} {
      set below [expr {max($below, [lindex $box 3])}]
    } elseif {[lindex $box 1] >= [lindex $body 3]} {
      set above [expr {min($above, [lindex $box 1])}]
    }
  }
}
if {$below > -1e9 && $above < 1e9} {
  pass [format "%s lies in the spine, %.2f um above the partitions below and %.2f um below those above" \
    $sensor_name [expr {[lindex $body 1] - $below}] [expr {$above - [lindex $body 3]}]]
} else {
  fail "$sensor_name has no partition both below and above it, so it is not in the spine"
}

# Keep-out: no cell of the top within 4 um of the body
set ring [grow $body $keep_out]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {[overlap [box_um [$inst getBBox]] $ring]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] == 0} {
  pass "no cell within the $keep_out um keep-out of $sensor_name"
} else {
  fail "[llength $intruders] cells within the $keep_out um keep-out of $sensor_name, such as [lrange $intruders 0 4]"
}
set halo [$sensor getHalo]
set placement_blockages 0
foreach blockage [$block getBlockages] {
  if {[overlap [box_um [$blockage getBBox]] $ring]} {
    incr placement_blockages
  }
}
if {$halo eq "NULL" && $placement_blockages == 0} {
  note "the DEF keeps no halo or placement blockage around $sensor_name, so the keep-out rests on placement alone"
}

# Routing barred below M7 over the body: the master's obstructions and the
# DEF's routing blockages must cover it, up to the pin access
set tech [ord::get_db_tech]
set pin_boxes {}
foreach mterm [[$sensor getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend pin_boxes [list [$layer getName] [placed_box $sensor $box]]
      }
    }
  }
}
for {set routing_level 1} {$routing_level <= $barred_top_level} {incr routing_level} {
  set layer_name ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $routing_level} {
      set layer_name [$layer getName]
    }
  }
  set rects {}
  foreach box [[$sensor getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend rects [placed_box $sensor $box]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend rects [box_um $box]
    }
  }
  # Coverage of the body by coordinate compression
  set xs [list [lindex $body 0] [lindex $body 2]]
  set ys [list [lindex $body 1] [lindex $body 3]]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > [lindex $body 0] && $x < [lindex $body 2]} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > [lindex $body 1] && $y < [lindex $body 3]} { lappend ys $y }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set open_area 0.0
  set stray_area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      set covered 0
      foreach rect $rects {
        if {[overlap $cell $rect]} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set area [expr {([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
      set open_area [expr {$open_area + $area}]
      set access 0
      foreach pin $pin_boxes {
        if {[lindex $pin 0] eq $layer_name && [overlap $cell [grow [lindex $pin 1] $pin_access]]} {
          set access 1
          break
        }
      }
      if {!$access} {
        set stray_area [expr {$stray_area + $area}]
      }
    }
  }
  # Slivers under one database unit squared come from rounding the DBU
  # coordinates to um, not from the layout.
  if {$stray_area > 1e-6} {
    fail [format "%s: %.6f um2 of the body is open to routing" $layer_name $stray_area]
  } elseif {$open_area > 0.0} {
    pass [format "%s barred over the body but %.3f um2 of pin access" $layer_name $open_area]
  } else {
    pass "$layer_name barred over the body"
  }
}

# Wires below M7 over the body, inside the pin access
set inner [grow $body -$pin_access]

proc cut_level {shape layer} {
  if {![$shape isVia]} {
    return [$layer getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

set routed_nets 0
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      if {[cut_level $shape $layer] <= $barred_top_level
          && [overlap [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $inner]} {
        lappend crossing [$net getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set cut [[$via getBottomLayer] getRoutingLevel]
      } else {
        set cut [[$sbox getTechLayer] getRoutingLevel]
      }
      if {$cut <= $barred_top_level && [overlap [box_um $sbox] $inner]} {
        lappend crossing [$net getName]
      }
    }
  }
}
set crossing [lsort -unique $crossing]
if {[llength $crossing]} {
  fail "[llength $crossing] nets run below M7 over $sensor_name, such as [lrange $crossing 0 4]"
} elseif {$routed_nets == 0} {
  note "the DEF holds no signal routing, so only the supply wiring was checked over $sensor_name"
  pass "no supply wiring below M7 over $sensor_name"
} else {
  pass "no wiring below M7 over $sensor_name ($routed_nets routed nets)"
}

# Supplies of the sensor
foreach supply $sensor_supplies {
  set iterm [$sensor findITerm $supply]
  if {$iterm eq "NULL"} {
    fail "$sensor_name has no pin $supply"
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "$sensor_name/$supply is not connected"
    continue
  }
  set supply_pins {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend supply_pins [placed_box $sensor $box]
    }
  }
  set layers {}
  set landings 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend layers [[$via getTopLayer] getName]
      } else {
        lappend layers [[$sbox getTechLayer] getName]
      }
      foreach pin $supply_pins {
        if {[overlap [box_um $sbox] $pin]} {
          incr landings
          break
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set missing {}
  foreach strap $strap_layers {
    if {[lsearch -exact $layers $strap] < 0} {
      lappend missing $strap
    }
  }
  set text "$sensor_name/$supply on net [$net getName] ([$net getSigType]), wiring on [join $layers {, }], $landings shapes on its pins"
  if {[llength $missing] || $landings == 0 || ![$net isSpecial]} {
    fail "$text; expected special wiring with straps on [join $strap_layers { and }] that lands on the pins"
  } else {
    pass $text
  }
  if {$supply eq "VDD_SNS" && [llength [$net getBTerms]] == 0} {
    fail "net [$net getName] has no pin for its supply bump"
  }
}

puts [expr {$failures ? "FAIL layout $level: $failures problems" : "PASS layout $level"}]
exit [expr {$failures ? 1 : 0}]
