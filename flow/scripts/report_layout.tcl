# Routed layout: area, cell counts, router markers and antennas

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Area and counts
# Fill, decap and tap cells are left out of the cell figures, and taps are
# counted into utilization, as sign-off does.
set core [[flow_block] getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set clock_buffers 0
set counts {}
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Router markers, checked afresh on the final wires
drt::check_drc -output_file $out/drc.rpt
set channel [open $out/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Antennas by the technology LEF's rules
set antennas [check_antennas -report_file $out/antenna.rpt]

# Wire length of signal and clock nets
set wire_length 0.0
foreach net [[flow_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [to_um [$wire getLength]]}]
  }
}

set summary [open $out/layout.txt w]
puts $summary "level $level"
puts $summary [format "die_um %.3f %.3f" {*}[lrange [die_box] 2 3]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "cells $cells"
puts $summary "clock_tree_cells $clock_buffers"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary "router_markers $markers"
puts $summary "antenna_violations $antennas"
puts $summary [format "wire_length_um %.0f" $wire_length]
close $summary

set channel [open $out/layout.txt]
puts [read $channel]
close $channel

# Threshold mix
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
  error [format "SLVT cells are %.1f%% of %d, over the limit of %s%%" $slvt_pct $cells $::env(SLVT_LIMIT_PCT)]
}
