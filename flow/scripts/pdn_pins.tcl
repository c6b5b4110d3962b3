# Partition supply pins in segments along the M6 stripes

source $::env(FLOW_SCRIPTS)/util.tcl

# The top's static drop analysis draws a hardened block's current at one
# node of each of its pin shapes, the one nearest the block's centre. With
# one pin shape for each stripe, the whole partition's current entered the
# top's grid along the partition's centre line (runs/top_power.rst). Pins
# cut into segments of PDN_PIN_SEGMENT um, each under four of the top's M7
# pairs, spread that current over the width as the cells draw it. The
# segments abut, so the metal stays as the grid builder drew it.
set segment $::env(PDN_PIN_SEGMENT)
set block [flow_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set centre [expr {($die_x0 + $die_x1) / 2}]

# Cuts midway between the top's M7 pairs, which stand every 5.4 um from the
# centre line
set cuts {}
set first [expr {$centre + 2.7}]
for {set cut $first} {$cut < $die_x1} {set cut [expr {$cut + $segment}]} {
  lappend cuts [to_dbu $cut]
}
for {set cut [expr {$centre - 2.7}]} {$cut > $die_x0} {set cut [expr {$cut - $segment}]} {
  lappend cuts [to_dbu $cut]
}
set cuts [lsort -integer $cuts]

set count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set edges [list $x0]
        foreach cut $cuts {
          if {$cut > $x0 && $cut < $x1} {
            lappend edges $cut
          }
        }
        lappend edges $x1
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [lindex $edges $index] $y0 [lindex $edges [expr {$index + 1}]] $y1
          $pin setPlacementStatus $status
          incr count
        }
      }
    }
  }
}
puts "supply pins: $count segments"
