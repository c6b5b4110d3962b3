# Spare map of the routed level, held to the one written at placement

source $::env(FLOW_SCRIPTS)/util.tcl

set level $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb

set placed {}
set channel [open $::env(FLOW_PLACE_OUT)/${level}_spares.txt]
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    lappend header [string range $line 2 end]
  } elseif {[llength $line]} {
    lappend placed $line
  }
}
close $channel
set header [lrange $header 0 end-1]

# Checks
# Every spare keeps its master and place and stays fixed and don't-touch.
# Its inputs stay on a tie cell and its outputs open, so an ECO can take it
# with metal alone.
set faults {}
set block [flow_block]
foreach entry $placed {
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
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    lappend faults "$name is [$inst getPlacementStatus], don't-touch [$inst isDoNotTouch]"
  }
  if {[string match TIE* $master]} {
    continue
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
        lappend faults "$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      lappend faults "$pin is open"
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend faults "$pin is on [$net getName], not on a tie cell"
      }
    }
  }
}
set extra [expr {[llength [spare_insts]] - [llength $placed]}]
if {$extra} {
  lappend faults "$extra spares more than placed"
}

write_spare_map $::env(FLOW_OUT)/${level}_spares.txt \
  [concat $header [list "routed layout, [llength $placed] cells as placed, [llength $faults] faults"]]
foreach fault $faults {
  puts "FAIL spare map $level: $fault"
}
if {[llength $faults]} {
  error "spare map of $level: [llength $faults] faults"
}
puts "spare map of $level: [llength $placed] cells as placed"
