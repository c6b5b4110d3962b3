# Routing of a metal-only ECO with every other wire held
#
# A scratch session from the DEF that eco/held_def.py prepared. Every net
# that keeps its wire becomes a special net, whose shapes the router leaves
# alone. A net that keeps its wire and gained pins keeps, here, only the
# nearest pin that it kept and its new pins, with its wire as special shapes
# of its own, so that the router draws just the branches. The nets routed
# anew and the branches are routed below the held layers.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no instance $name"
  }
  return [$inst findITerm $pin]
}

# Nets routed here
set routed {}
set channel [open $::env(ECO_PLAN)]
foreach line [split [read $channel] \n] {
  if {![llength $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    full {
      dict set routed [lindex $line 1] full
    }
    branch {
      lassign $line kind name anchor pins
      set net [$block findNet $name]
      set keep [concat [list $anchor] $pins]
      foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $keep} {
          $iterm disconnect
        }
      }
      dict set routed $name branch
      puts "eco route: branch of $name from [join $anchor /] to [llength $pins] pins"
    }
  }
}
close $channel

# Held wires
# Each shape of a held net's wire becomes a special shape of the same net.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $routed [$net getName]] && [dict get $routed [$net getName]] eq "full")} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  if {![dict exists $routed [$net getName]]} {
    $net setSpecial
  }
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# Routing below the held layers
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
set_nets_to_route [dict keys $routed]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 1] \
  -bridge_antennas -no_timing -output_drc $::env(FLOW_OUT)/route_drc.rpt -verbose 1

set open_nets {}
dict for {name kind} $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  error "eco route: nets left without wire: $open_nets"
}
write_def $::env(ECO_ROUTED_DEF)
