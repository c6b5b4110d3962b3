# Spare cells for metal-only ECOs, after global placement

source $::env(FLOW_SCRIPTS)/util.tcl

# The flow sources this hook inside a procedure, and the procedures below
# share these.
global rows row_taken site_width row_height samples nearest

set block [flow_block]
set db [ord::get_db]
lassign [row_pitch] site_width row_height

# Budget
# The share counts the level's own logic cells, without taps and ties.
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set budget [expr {round($logic_cells * $::env(SPARE_PERCENT) / 100.0)}]

set mix {}
foreach name $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the library"
  }
  lappend mix $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]

# Free row space
# Each row keeps a list of taken spans in sites: fixed cells, macros and
# every placement blockage, soft ones included, since those hold the
# macro channels free for wires.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} {
    lappend obstacles [inst_box $inst]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < $y0 + $row_height - 1e-6 && $oy1 > $y0 + 1e-6 && $ox0 < $x1 && $ox1 > $x0} {
      lappend taken [list [expr {int(floor(($ox0 - $x0) / $site_width + 1e-6))}] \
        [expr {int(ceil(($ox1 - $x0) / $site_width - 1e-6))}]]
    }
  }
  set index [llength $rows]
  lappend rows [list $row $x0 $y0 [expr {int(round(($x1 - $x0) / $site_width))}]]
  set row_taken($index) $taken
}

# Cell area after global placement, in bins of 2 um
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set origin [list $core_x0 $core_y0]
set bin 2.0
set density [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [inst_centre $inst] x y
  lassign [master_size $inst] width height
  dict incr density "[expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]" \
    [expr {int(round($width * $height * 1000))}]
}
proc area_around {density origin bin x y {reach 1}} {
  lassign $origin x0 y0
  set column [expr {int(($x - $x0) / $bin)}]
  set line [expr {int(($y - $y0) / $bin)}]
  set sum 0
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set key "[expr {$column + $i}] [expr {$line + $j}]"
      if {[dict exists $density $key]} {
        incr sum [dict get $density $key]
      }
    }
  }
  return $sum
}

# Points of the placed area, one each micron along every fourth row, on
# free sites with a placed cell within about 5 um. At the top that is the
# lanes and channels that hold its logic, not the empty rows around the
# partitions.
set samples {}
for {set index 0} {$index < [llength $rows]} {incr index 4} {
  lassign [lindex $rows $index] row x0 y0 sites
  set step [expr {int(round(1.0 / $site_width))}]
  for {set site 0} {$site < $sites} {incr site $step} {
    set free 1
    foreach span $row_taken($index) {
      if {$site >= [lindex $span 0] && $site < [lindex $span 1]} {
        set free 0
        break
      }
    }
    set x [expr {$x0 + $site * $site_width}]
    if {$free && [area_around $density $origin $bin $x [expr {$y0 + $row_height / 2}] 2] > 0} {
      lappend samples [list [expr {$x0 + $site * $site_width}] [expr {$y0 + $row_height / 2}]]
    }
  }
}
if {![llength $samples]} {
  error "no free row space for spare cells"
}

# Cluster centres
# A grid of SPARE_PITCH gives the first centres, each moved to the nearest
# free point within half a pitch. Then the point farthest from any centre
# gets one of its own until every point lies within SPARE_REACH.
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set columns [expr {max(1, int(round(($core_x1 - $core_x0) / $pitch)))}]
set lines [expr {max(1, int(round(($core_y1 - $core_y0) / $pitch)))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set cells_of_grid [dict create]
foreach point $samples {
  lassign $point px py
  set column [expr {min($columns - 1, int(($px - $core_x0) / $pitch_x))}]
  set line [expr {min($lines - 1, int(($py - $core_y0) / $pitch_y))}]
  set distance [expr {hypot($px - $core_x0 - ($column + 0.5) * $pitch_x, $py - $core_y0 - ($line + 0.5) * $pitch_y)}]
  set key "$column $line"
  if {![dict exists $cells_of_grid $key] || $distance < [lindex [dict get $cells_of_grid $key] 0]} {
    dict set cells_of_grid $key [list $distance $point]
  }
}
set centres [lmap {key entry} $cells_of_grid {lindex $entry 1}]

# Distance from each point to its nearest centre, updated as centres come
set nearest [lmap point $samples {expr {1e9}}]
proc add_centre {centre} {
  global samples nearest
  lassign $centre cx cy
  set updated {}
  foreach point $samples distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
  }
  set nearest $updated
}
foreach centre $centres {
  add_centre $centre
}
while 1 {
  set coverage 0.0
  set worst_point {}
  foreach point $samples distance $nearest {
    if {$distance > $coverage} {
      set coverage $distance
      set worst_point $point
    }
  }
  if {$coverage <= $reach} {
    break
  }
  lappend centres $worst_point
  add_centre $worst_point
}

# Each centre then moves, by up to SPARE_SHIFT, to the free point whose
# surroundings hold the least cell area after global placement. A cluster
# in the densest spot of mf_seq left the router one track short beside it.
set shift $::env(SPARE_SHIFT)
set moved {}
foreach centre $centres {
  lassign $centre cx cy
  set best $centre
  set best_area [area_around $density $origin $bin $cx $cy]
  foreach point $samples {
    lassign $point px py
    if {abs($px - $cx) > $shift || abs($py - $cy) > $shift || hypot($px - $cx, $py - $cy) > $shift} {
      continue
    }
    set area [area_around $density $origin $bin $px $py]
    if {$area < $best_area} {
      set best $point
      set best_area $area
    }
  }
  lappend moved $best
}
set centres $moved
set nearest [lmap point $samples {expr {1e9}}]
foreach centre $centres {
  add_centre $centre
}
# A shift can leave a point beyond reach (30.7 against 30 um on the top at
# 909 ps), and that point then gets a cluster of its own, as above.
set added 0
while 1 {
  set coverage 0.0
  set worst_point {}
  foreach point $samples distance $nearest {
    if {$distance > $coverage} {
      set coverage $distance
      set worst_point $point
    }
  }
  if {$coverage <= $reach} {
    break
  }
  lappend centres $worst_point
  add_centre $worst_point
  incr added
}
if {$added} {
  puts "spare cells: $added clusters added after the density shift"
}
set coverage [tcl::mathfunc::max {*}$nearest]
if {$coverage > $reach} {
  error [format "spare clusters reach only %.1f um after the density shift, against %.1f um" $coverage $reach]
}
set clusters [llength $centres]

# Cells of a cluster
# Every cluster takes the mix in its order, at least once, and repeats it
# from the start until the level's budget is shared out.
set per_cluster [expr {max([llength $mix], int(ceil(double($budget) / $clusters)))}]

# Free span of a given width nearest to a site in one row, or -1
proc free_site {index width want} {
  global rows row_taken
  set sites [lindex $rows $index 3]
  set spans [lsort -integer -index 0 $row_taken($index)]
  set best -1
  set best_cost 1e9
  set start 0
  foreach span [concat $spans [list [list $sites $sites]]] {
    lassign $span taken_start taken_end
    if {$taken_start - $start >= $width} {
      set site [expr {min(max($want, $start), $taken_start - $width)}]
      set cost [expr {abs($site - $want)}]
      if {$cost < $best_cost} {
        set best $site
        set best_cost $cost
      }
    }
    set start [expr {max($start, $taken_end)}]
  }
  return $best
}

# Each cell goes to the free place nearest its cluster's centre, a row
# counting as much as its height in distance. A free site is kept on each
# side of a spare: packed tight, a cluster left the router one track short
# at its pins in mf_seq (runs/spare_cells.rst).
proc place_spare {inst cx cy} {
  global rows row_taken site_width row_height
  set width [expr {int(round([to_um [[$inst getMaster] getWidth]] / $site_width)) + 2}]
  set best {}
  set best_cost 1e9
  set index 0
  foreach entry $rows {
    lassign $entry row x0 y0 sites
    set dy [expr {abs($y0 + $row_height / 2 - $cy)}]
    if {$dy < 10.0} {
      set want [expr {int(round(($cx - $x0) / $site_width - $width / 2.0))}]
      set site [free_site $index $width $want]
      if {$site >= 0} {
        set cost [expr {abs(($site - $want) * $site_width) + $dy}]
        if {$cost < $best_cost} {
          set best [list $index $site]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "no room for spare [$inst getName] near [format {%.2f %.2f} $cx $cy]"
  }
  lassign $best index site
  lassign [lindex $rows $index] row x0 y0
  $inst setOrient [$row getOrient]
  $inst setLocation [to_dbu [expr {$x0 + ($site + 1) * $site_width}]] [to_dbu $y0]
  $inst setPlacementStatus FIRM
  lappend row_taken($index) [list $site [expr {$site + $width}]]
}

# Spares
# Every input is tied low through a tie cell of the cluster, flop clocks
# too, and outputs stay open. Spares and ties are fixed and don't-touch, so
# that repair, the tree builder and the detailed placer leave them be.
set tie_fanout $::env(SPARE_TIE_FANOUT)
set spares {}
set tie_nets {}
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set loads $tie_fanout
  set ties 0
  for {set item 0} {$item < $per_cluster} {incr item} {
    set master [lindex $mix [expr {$item % [llength $mix]}]]
    set spare [odb::dbInst_create $block $master [format "spare_%03d_%02d" $cluster $item]]
    place_spare $spare $cx $cy
    foreach iterm [$spare getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$loads >= $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master [format "spare_%03d_tie%d" $cluster $ties]]
        place_spare $tie $cx $cy
        set tie_net [odb::dbNet_create $block [format "spare_%03d_low%d" $cluster $ties]]
        foreach pin [$tie getITerms] {
          if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            $pin connect $tie_net
          }
        }
        lappend spares $tie
        lappend tie_nets $tie_net
        incr ties
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
    lappend spares $spare
  }
  incr cluster
}

global_connect
foreach object [concat $spares $tie_nets] {
  $object setDoNotTouch 1
}

# Summary
set count 0
set area 0.0
foreach spare $spares {
  lassign [master_size $spare] width height
  set area [expr {$area + $width * $height}]
  if {![string match *_tie* [$spare getName]]} {
    incr count
  }
}
set header [list "Spare cells of $::env(DESIGN_NAME)" \
  [format "%d spares (%.2f%% of %d logic cells) and %d ties in %d clusters, %.1f um2" \
    $count [expr {100.0 * $count / $logic_cells}] $logic_cells [expr {[llength $spares] - $count}] \
    $clusters $area] \
  [format "every point of the rows lies within %.1f um of a cluster (limit %.1f um)" $coverage $reach]]
foreach line $header {
  puts "spares: $line"
}
file mkdir $::env(FLOW_OUT)
write_spare_map $::env(FLOW_OUT)/$::env(DESIGN_NAME)_spares.txt $header
