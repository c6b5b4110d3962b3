# Spare map of a level after a metal-only ECO: the released map with the
# spares that the ECO used marked. Every spare keeps its master and place
# and stays fixed. A spare left unused stays don't-touch, with its inputs
# on a tie and its outputs open. A used one must be in the ECO's list, and
# a used flop must be clocked from a free-running leaf of its clock tree:
# through buffers and an even number of inverters, with no clock gate.

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
read_db [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "$::env(RESULTS_DIR)/6_final.odb"}]
set block [flow_block]

set used {}
set channel [open $::env(ECO_SPARES_USED)]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    dict set used [lindex $line 0] 1
  }
}
close $channel

set header {}
set entries {}
set channel [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    lappend header [string range $line 2 end]
  } elseif {[llength $line]} {
    lappend entries $line
  }
}
close $channel
set header [lrange $header 0 end-2]

set faults {}
set rows {}
foreach entry $entries {
  lassign $entry cluster name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  lassign [$inst getLocation] final_x final_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is now [[$inst getMaster] getName]"
  }
  if {abs([to_um $final_x] - $x) > 1e-3 || abs([to_um $final_y] - $y) > 1e-3 || [$inst getOrient] ne $orient} {
    lappend faults "$name moved to [to_um $final_x] [to_um $final_y] [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  set state spare
  if {[dict exists $used $name]} {
    set state used
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
      set inverted 0
      set path {}
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set driver_master [[$driver getInst] getMaster]
        lappend path [[$driver getInst] getName]
        if {![regexp {^(BUF|INV|HB)} [$driver_master getName]]} {
          break
        }
        if {[string match INV* [$driver_master getName]]} {
          set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || $inverted} {
        lappend faults "$name/CLK is not on a free-running leaf: [join $path { < }]"
      }
    }
  } elseif {![string match TIE* $master]} {
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is no longer don't-touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[$mterm getName]"
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          lappend faults "$pin drives [$net getName] but is not in the ECO's list"
        }
      } elseif {$net eq "NULL"} {
        lappend faults "$pin is open"
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend faults "$pin is on [$net getName], not on a tie cell, but is not in the ECO's list"
        }
      }
    }
  }
  lappend rows [format "%-9s %-16s %-24s %9.3f %9.3f %-3s %s" $cluster $name $master $x $y $orient $state]
}
foreach name [dict keys $used] {
  if {![string match "* $name *" " [join $entries " "] "]} {
    lappend faults "$name is used but not in the spare map"
  }
}

set channel [open $::env(FLOW_OUT)/${level}_spares.txt w]
foreach line $header {
  puts $channel "# $line"
}
puts $channel "# after the ECO: [dict size $used] spares used, [llength $faults] faults"
puts $channel [format "# %-7s %-16s %-24s %9s %9s %-3s %s" cluster name master x_um y_um orient state]
foreach row $rows {
  puts $channel $row
}
close $channel
foreach fault $faults {
  puts "FAIL spare map $level: $fault"
}
if {[llength $faults]} {
  error "spare map of $level: [llength $faults] faults"
}
puts "spare map of $level after the ECO: [dict size $used] spares used, [expr {[llength $entries] - [dict size $used]}] as released"
