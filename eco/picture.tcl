# Picture of the ECO's cells in the routed top: the released cells in one
# colour and the cells that the ECO added or used in another, over the area
# that holds them

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $out/$level.def

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Cells of the ECO, the first word of each line of its list
set added {}
set channel [open $::env(ECO_CELLS)]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    lappend added [lindex $line 0]
  }
}
close $channel
set block [ord::get_db_block]
set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $out/$level.def"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
set margin 10.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco picture: [llength $added] cells in $area"

proc draw_picture {file area names} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name * -highlight 0
  # Brackets in a name are glob characters to select, so they match as any
  foreach name $names {
    select -type Inst -name [string map {\\\[ * \\\] * [ * ] *} $name] -highlight 1
  }
  set size [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
  save_image -area $area -resolution [expr {$size / 700.0}] $file
}

gui::show "draw_picture $out/${level}_$::env(ECO_NAME).png [list $area] [list $added]" false
