# Congestion of the top's global route in a window around the sensor

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)
file mkdir $out
set map_file $out/${level}_sensor.txt
set gcell_file $out/${level}_sensor_gcells.txt
set layer_names {M2 M3 M4 M5 M6 M7}
set window_half 30.0

# The layout tool reads the flow's database and writes the maps and a DEF.
# The viewer cannot read that database, so it draws the heat map from the
# DEF and the gcell map in a session of its own.
if {$::env(FLOW_CONGESTION_STEP) eq "picture"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $out/$level.def
  set tech [[ord::get_db] getTech]
  set grid [[flow_block] getGCellGrid]

  # Wires against the tracks left to them, per layer and gcell
  set channel [open $gcell_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^window ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> win_x0 win_y0 win_x1 win_y1]} {
      continue
    }
    if {![regexp {^\s*\d} $line]} {
      continue
    }
    lassign $line row column
    foreach name $layer_names pair [lrange $line 4 end-2] {
      lassign [split $pair /] wires available
      set layer [$tech findLayer $name]
      $grid setCapacity $layer $column $row $available
      $grid setUsage $layer $column $row $wires
    }
  }
  close $channel

  proc draw_heat_map {file area} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing Direction "Horizontal"
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area $area -resolution 0.12 $file
  }
  gui::show "draw_heat_map $out/${level}_sensor.png {$win_x0 $win_y0 $win_x1 $win_y1}" false
  exit
}

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [flow_block]
set tech [[ord::get_db] getTech]

# Sensor and the spine around it
set sensor [lindex [insts_of_master mf_sensor] 0]
if {$sensor eq ""} {
  error "$level has no instance of mf_sensor"
}
lassign [inst_box $sensor] body_x0 body_y0 body_x1 body_y1
lassign [inst_centre $sensor] centre_x centre_y
set win_x0 [expr {$centre_x - $window_half}]
set win_x1 [expr {$centre_x + $window_half}]
set win_y0 [expr {$centre_y - $window_half}]
set win_y1 [expr {$centre_y + $window_half}]

# The spine ends at the nearest partition edge below and above the body
lassign [die_box] -> spine_y0 -> spine_y1
foreach inst [$block getInsts] {
  if {$inst eq $sensor || [[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x1 <= $win_x0 || $x0 >= $win_x1} {
    continue
  }
  if {$y1 <= $body_y0} {
    set spine_y0 [expr {max($spine_y0, $y1)}]
  } elseif {$y0 >= $body_y1} {
    set spine_y1 [expr {min($spine_y1, $y0)}]
  }
}

# Router's gcell grid
# The global route stores each layer's capacity and usage per gcell in the
# database. Usage there counts blocked tracks and the held-back share as
# used, so the wires themselves are counted from the route guides. The
# route runs again only where the database holds no grid.
set grid [$block getGCellGrid]
set guide_file $::env(RESULTS_DIR)/route.guide
set source "global route of the flow"
if {$grid eq "NULL" || [$grid getCapacity [$tech findLayer M4] [$grid getXIdx [to_dbu $centre_x]] \
      [$grid getYIdx [to_dbu $centre_y]]] == 0} {
  source $::env(FLOW_SCRIPTS)/grt_pre.tcl
  global_route -congestion_report_file $out/congestion.rpt
  set guide_file $out/route.guide
  write_guides $guide_file
  set grid [$block getGCellGrid]
  set source "global route of this session"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set col0 [$grid getXIdx [to_dbu $win_x0]]
set col1 [$grid getXIdx [to_dbu $win_x1]]
set row0 [$grid getYIdx [to_dbu $win_y0]]
set row1 [$grid getYIdx [to_dbu $win_y1]]
foreach name $layer_names {
  set direction($name) [[$tech findLayer $name] getDirection]
}

# Wires per gcell edge
# A net that holds two neighbouring gcells on a layer crosses the edge
# between them in the layer's direction.
proc count_net_edges {} {
  foreach key [array names ::net_cells] {
    lassign [split $key ,] name column row
    if {$::direction($name) eq "HORIZONTAL"} {
      set next $name,[expr {$column + 1}],$row
    } else {
      set next $name,$column,[expr {$row + 1}]
    }
    if {[info exists ::net_cells($next)]} {
      incr ::wires($key)
    }
  }
  array unset ::net_cells
}

set reach_x0 [lindex $grid_x [expr {max(0, $col0 - 1)}]]
set reach_y0 [lindex $grid_y [expr {max(0, $row0 - 1)}]]
set reach_x1 [lindex $grid_x [expr {min([llength $grid_x] - 1, $col1 + 2)}]]
set reach_y1 [lindex $grid_y [expr {min([llength $grid_y] - 1, $row1 + 2)}]]
array set net_cells {}
array set wires {}
set channel [open $guide_file]
while {[gets $channel line] >= 0} {
  if {$line eq ")"} {
    count_net_edges
    continue
  }
  if {[llength $line] != 5 || ![info exists direction([lindex $line 4])]} {
    continue
  }
  lassign $line x0 y0 x1 y1 name
  if {$x1 <= $reach_x0 || $x0 >= $reach_x1 || $y1 <= $reach_y0 || $y0 >= $reach_y1} {
    continue
  }
  set first_column [$grid getXIdx $x0]
  set last_column [$grid getXIdx [expr {$x1 - 1}]]
  for {set row [$grid getYIdx $y0]} {$row <= [$grid getYIdx [expr {$y1 - 1}]]} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set net_cells($name,$column,$row) 1
    }
  }
}
close $channel

# Used and available tracks per layer and gcell
set over_router 0
set overflow 0
for {set row $row0} {$row <= $row1} {incr row} {
  for {set column $col0} {$column <= $col1} {incr column} {
    foreach name $layer_names {
      set layer [$tech findLayer $name]
      set capacity [expr {round([$grid getCapacity $layer $column $row])}]
      set usage [expr {round([$grid getUsage $layer $column $row])}]
      set wire_count [expr {[info exists wires($name,$column,$row)] ? $wires($name,$column,$row) : 0}]
      if {$wire_count > $usage} {
        incr over_router
      }
      if {$usage > $capacity} {
        incr overflow [expr {$usage - $capacity}]
      }
      set used($name,$column,$row) $wire_count
      set tracks($name,$column,$row) $capacity
      set available($name,$column,$row) [expr {max(0, $capacity - max(0, $usage - $wire_count))}]
    }
  }
}

proc row_range {row} {
  return [list [to_um [lindex $::grid_y $row]] [to_um [lindex $::grid_y [expr {$row + 1}]]]]
}

proc column_range {column} {
  return [list [to_um [lindex $::grid_x $column]] [to_um [lindex $::grid_x [expr {$column + 1}]]]]
}

# Sum of used, available and nominal tracks over layers and over rows from
# y0 to y1
proc lane_tracks {column names y0 y1} {
  set used 0
  set available 0
  set nominal 0
  for {set row $::row0} {$row <= $::row1} {incr row} {
    lassign [row_range $row] low high
    if {$high <= $y0 || $low >= $y1} {
      continue
    }
    foreach name $names {
      incr used $::used($name,$column,$row)
      incr available $::available($name,$column,$row)
      incr nominal $::tracks($name,$column,$row)
    }
  }
  return [list $used $available $nominal]
}

proc region {y0 y1} {
  set middle [expr {($y0 + $y1) / 2}]
  if {$middle < $::spine_y0 || $middle > $::spine_y1} {
    return partition
  }
  if {$y1 <= $::body_y0} {
    return "lane below"
  }
  if {$y0 >= $::body_y1} {
    return "lane above"
  }
  if {$y0 < $::body_y0 || $y1 > $::body_y1} {
    return "body edge"
  }
  return body
}

set horizontal {}
set vertical {}
foreach name $layer_names {
  lappend [expr {$direction($name) eq "HORIZONTAL" ? "horizontal" : "vertical"}] $name
}
set lane_layers {M4 M6}

# Gcell map
set channel [open $gcell_file w]
puts $channel [format "window %.3f %.3f %.3f %.3f" $win_x0 $win_y0 $win_x1 $win_y1]
puts $channel "source $source"
puts $channel "used/available tracks per layer on each gcell's edge to its east (horizontal) or north (vertical) neighbour"
puts $channel [format "%4s %4s %8s %8s %s %9s %9s" row col x_um y_um \
  [join [lmap name $layer_names {format %7s $name}]] horizontal vertical]
for {set row $row0} {$row <= $row1} {incr row} {
  for {set column $col0} {$column <= $col1} {incr column} {
    set fields {}
    foreach name $layer_names {
      lappend fields [format %7s $used($name,$column,$row)/$available($name,$column,$row)]
    }
    lassign [column_range $column] x0
    lassign [row_range $row] y0
    set sums {}
    foreach names [list $horizontal $vertical] {
      set total_used 0
      set total_available 0
      foreach name $names {
        incr total_used $used($name,$column,$row)
        incr total_available $available($name,$column,$row)
      }
      lappend sums [format %9s $total_used/$total_available]
    }
    puts $channel [format "%4d %4d %8.3f %8.3f %s %s" $row $column $x0 $y0 [join $fields] [join $sums]]
  }
}
close $channel

# Summary map
set centre_column [$grid getXIdx [to_dbu $centre_x]]
set channel [open $map_file w]
puts $channel "design $level, $source, [file tail $guide_file]"
puts $channel [format "sensor %s at %.3f %.3f to %.3f %.3f" [plain_name $sensor] $body_x0 $body_y0 $body_x1 $body_y1]
puts $channel [format "window %.3f %.3f to %.3f %.3f, gcell columns %d to %d, rows %d to %d" \
  $win_x0 $win_y0 $win_x1 $win_y1 $col0 $col1 $row0 $row1]
puts $channel [format "spine %.3f to %.3f, lane below %.3f um, lane above %.3f um" \
  $spine_y0 $spine_y1 [expr {$body_y0 - $spine_y0}] [expr {$spine_y1 - $body_y1}]]
puts $channel "router overflow in the window: $overflow tracks"
puts $channel "gcell edges where the guides hold more wires than the router counted: $over_router"
puts $channel ""

puts $channel [format "Rows at gcell column %d (x %.3f to %.3f), used/available" $centre_column {*}[column_range $centre_column]]
puts $channel [format "%4s %8s %8s %-10s %s %9s" row y0_um y1_um region [join [lmap name $layer_names {format %7s $name}]] horizontal]
for {set row $row0} {$row <= $row1} {incr row} {
  lassign [row_range $row] y0 y1
  set fields [lmap name $layer_names {format %7s $used($name,$centre_column,$row)/$available($name,$centre_column,$row)}]
  lassign [lane_tracks $centre_column $horizontal $y0 $y1] total_used total_available
  puts $channel [format "%4d %8.3f %8.3f %-10s %s %9s" $row $y0 $y1 [region $y0 $y1] [join $fields] $total_used/$total_available]
}
puts $channel ""

# Lanes per column along the body
# Each column's horizontal edges cut every wire that passes the sensor
# there, so the column with the least free tracks bounds the lanes.
puts $channel "Lanes per gcell column over the body, horizontal wires used/available"
puts $channel [format "%4s %8s %11s %11s %11s %11s %11s %11s" col x0_um "below M4" "below M6" "below all" \
  "above M4" "above M6" "above all"]
set tightest ""
for {set column [$grid getXIdx [to_dbu $body_x0]]} {$column <= [$grid getXIdx [to_dbu [expr {$body_x1 - 0.001}]]]} {incr column} {
  set fields {}
  set free 0
  foreach y0 [list $spine_y0 $body_y1] y1 [list $body_y0 $spine_y1] {
    foreach names [list M4 M6 $horizontal] {
      lassign [lane_tracks $column $names $y0 $y1] lane_used lane_available
      lappend fields [format %11s $lane_used/$lane_available]
    }
    lassign [lane_tracks $column $lane_layers $y0 $y1] lane_used lane_available
    incr free [expr {$lane_available - $lane_used}]
  }
  if {$tightest eq "" || $free < $least_free} {
    set tightest $column
    set least_free $free
  }
  puts $channel [format "%4d %8.3f %s" $column [lindex [column_range $column] 0] [join $fields]]
}
puts $channel ""

# The nominal tracks are the router's before blockages and the held-back
# share, which is what the plan counts.
puts $channel "Lane totals, used/available/nominal tracks"
puts $channel [format "%-34s %13s %13s %13s %13s %14s" "" M2 M4 M6 "M4 and M6" horizontal]
foreach column [lsort -unique -integer [list $centre_column $tightest]] {
  set label [expr {$column == $centre_column ? "centre" : "least free"}]
  if {$column == $centre_column && $column == $tightest} {
    set label "centre, least free"
  }
  foreach lane {below above both} {
    set fields {}
    foreach names [list M2 M4 M6 $lane_layers $horizontal] {
      set sums {0 0 0}
      foreach y0 [list $spine_y0 $body_y1] y1 [list $body_y0 $spine_y1] side {below above} {
        if {$lane eq "both" || $lane eq $side} {
          set sums [lmap sum $sums part [lane_tracks $column $names $y0 $y1] {expr {$sum + $part}}]
        }
      }
      lappend fields [format %13s [join $sums /]]
    }
    puts $channel [format "%-34s %s" "col $column $label, $lane" [join $fields]]
  }
}
close $channel

# DEF for the heat map in the viewer
write_def $out/$level.def

set channel [open $map_file]
puts [read $channel]
close $channel
