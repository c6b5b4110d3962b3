# Functional ECO on a routed top, from the cones that eco/cones.py wrote

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
load_design 5_9_start.odb 5_9_start.sdc
source $::env(ECO_CONES)
set eco $::env(ECO_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(FLOW_OUT)
file mkdir $out
set log [open $out/eco.txt w]

proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

# Names in the database escape the brackets of a bus bit
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released top"
  }
  return $inst
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_or_create_net {name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Released state
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
note "start: [dict size $start_insts] instances, [llength [$block getNets]] nets"

# Fillers out, global route state in
set filler_count [llength [insts_of_master FILLER*]]
remove_fillers
global_route -start_incremental

# Net of a cone source in the database
# A register or block pin gives its own net. An input port gives the net
# behind its input buffer, so that the port keeps one load.
proc source_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    new {
      return [find_or_create_net $name]
    }
    pin {
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [find_or_create_net "${::eco}_[$inst getName]_$pin"]
        $iterm connect $net
        lappend ::touched_nets $net
      }
      return $net
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: unknown source $reference"
}

set touched_nets {}
set new_insts {}

# Combinational cones
foreach entry $eco_logic {
  lassign $entry name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object [db_name $name]]
  lappend new_insts $inst
  foreach {pin reference} $pins {
    set net [source_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
}
note "logic: [llength $eco_logic] cells added"

# New flops, as scan flops of the same drive and threshold
set new_flops {}
foreach entry $eco_added_registers {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
    error "eco: new register $name is a $master, not DFFHQN"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] [db_name $name]]
  lappend new_insts $inst
  lappend new_flops $inst
  foreach {pin reference} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    set net [source_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
}
note "flops: [llength $new_flops] added"

# Changed registers take their new cones
set dead_candidates {}
foreach entry $eco_changed_registers {
  lassign $entry name pins
  set inst [find_inst $name]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    if {$old_net ne "NULL"} {
      lappend dead_candidates $old_net
    }
    set net [source_net $reference]
    $iterm connect $net
    lappend touched_nets $net
  }
}
note "changed: [llength $eco_changed_registers] registers"

# Dead logic
# A net with no load loses its driver, if that is a logic cell, and the
# sweep goes on through that cell's inputs.
set removed {}
while {[llength $dead_candidates]} {
  set net [lindex $dead_candidates 0]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    lappend touched_nets $net
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_candidates [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
note "swept: [llength $removed] dead cells"
foreach entry [lsort -index 0 $removed] {
  puts $log "  removed [lindex $entry 0] [lindex $entry 1]"
}

# First places: the mean of the placed cells on each cell's nets, then a few
# rounds in which new cells follow each other
proc mean_of_neighbours {inst fanout_limit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $fanout_limit} {
      continue
    }
    foreach other $iterms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![info exists ::position($other_inst)]} {
        continue
      }
      lassign $::position($other_inst) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    set position($inst) [inst_centre $inst]
  }
}
# Nets of more than 40 pins count only for cells that have no other
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set mean [mean_of_neighbours $inst 40]
    if {![llength $mean]} {
      set mean [mean_of_neighbours $inst 100000]
    }
    if {[llength $mean]} {
      set position($inst) $mean
    }
  }
}
foreach inst $new_insts {
  if {![info exists position($inst)]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
}

# Clock
# Each new flop joins the leaf net of the nearest flop on the same clock
# source, at most six new sinks a net, so that no leaf buffer gets much
# more load than the tree was built for.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set added_sinks [dict create]
foreach inst $new_flops {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set best {}
  set best_distance 1e30
  foreach neighbour_name [dict get $eco_clock_groups [dict get $eco_clock_group $name]] {
    set neighbour [find_inst $neighbour_name]
    set clock_net [[$neighbour findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set clock_name [$clock_net getName]
    if {[dict exists $added_sinks $clock_name] && [dict get $added_sinks $clock_name] >= 6} {
      continue
    }
    set d [distance $position($inst) $position($neighbour)]
    if {$d < $best_distance} {
      set best_distance $d
      set best [list $neighbour $clock_net]
    }
  }
  if {![llength $best]} {
    error "eco: no leaf clock net for $name"
  }
  lassign $best neighbour clock_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict incr added_sinks [$clock_net getName]
  set position($inst) [list [expr {([lindex $position($inst) 0] + [lindex $position($neighbour) 0]) / 2}] \
    [expr {([lindex $position($inst) 1] + [lindex $position($neighbour) 1]) / 2}]]
  lappend touched_nets [[$neighbour findITerm SE] getNet]
  note "clock: $name on [$clock_net getName] beside [$neighbour getName]"
}

# Scan
# Each module's new flops go into the chain ahead of the nearest flop of
# that module's clock neighbours, in a nearest-neighbour order that ends
# beside it. The chains invert at every flop, as the rest of the chain does.
set groups [dict create]
foreach inst $new_flops {
  regexp {^([^.]+)\.} [$inst getName] -> module
  dict lappend groups $module $inst
}
set chain_added 0
dict for {module members} $groups {
  set centre {0 0}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign $position($inst) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set anchor {}
  set anchor_distance 1e30
  foreach neighbour_name [dict get $eco_scan_anchors $module] {
    set neighbour [find_inst $neighbour_name]
    set d [distance $centre $position($neighbour)]
    if {$d < $anchor_distance} {
      set anchor_distance $d
      set anchor $neighbour
    }
  }
  if {$anchor eq ""} {
    error "eco: no scan anchor for $module"
  }

  # Order from the far end back to the anchor
  set order {}
  set left $members
  set here $position($anchor)
  while {[llength $left]} {
    set best_index 0
    set best_distance 1e30
    for {set i 0} {$i < [llength $left]} {incr i} {
      set d [distance $here $position([lindex $left $i])]
      if {$d < $best_distance} {
        set best_distance $d
        set best_index $i
      }
    }
    set next [lindex $left $best_index]
    set order [linsert $order 0 $next]
    set here $position($next)
    set left [lreplace $left $best_index $best_index]
  }

  set anchor_input [$anchor findITerm SI]
  set chain_net [$anchor_input getNet]
  $anchor_input disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $chain_net
    lappend touched_nets $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $anchor_input connect $chain_net
  lappend touched_nets $chain_net
  incr chain_added [llength $order]
  note "scan: [llength $order] flops of $module ahead of [$anchor getName]"
}

# Placement
# Only the new cells move: every other instance is locked for the
# legalizer and gets its own status back afterwards.
foreach inst $new_insts {
  lassign $position($inst) x y
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
set moved 0
foreach inst $new_insts {
  lassign $position($inst) x y
  lassign [inst_centre $inst] px py
  if {abs($x - $px) + abs($y - $py) > 10.0} {
    incr moved
  }
}
note "placement: [llength $new_insts] new cells legalized, $moved of them over 10 um from their first place"

# Supplies of the new cells
global_connect

# Touched nets
set touched {}
foreach net $touched_nets {
  if {[catch {$net getName} name]} {
    continue
  }
  dict set touched $name $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
note "touched: [dict size $touched] nets"

# Repair of the touched nets alone
# Every other net and every released cell is kept from the repair.
estimate_parasitics -placement
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
set repair_added [expr {[llength [$block getInsts]] - $before}]
foreach object $kept {
  $object setDoNotTouch 0
}
note "repair: $repair_added cells added"

# Cells that repair added or resized are new or were new already
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
global_connect

# Routing of the touched nets
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$eco.rpt
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_$eco.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fillers back, and the record
filler_placement $::env(FILL_CELLS)
global_connect
set resized {}
set moved_start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    continue
  }
  lassign [dict get $start_insts $name] master status
  if {[[$inst getMaster] getName] ne $master && ![regexp {^(FILLER|DECAP)} $master]} {
    lappend resized $name
  }
}
note "result: [llength [$block getInsts]] instances, [llength $new_insts] added, [llength $removed] removed, [llength $resized] resized, $chain_added flops into scan chains"
note "fillers: $filler_count before, [llength [insts_of_master FILLER*]] after"
foreach inst [lsort -command compare_inst_names $new_insts] {
  puts $log "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $log "touched nets [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  net $name"
}
close $log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
