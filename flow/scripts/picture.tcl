# Layout picture of a placed or routed design, small enough for the documents

set level $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $out/$level.def

# Fill, decap and tap cells would cover every row, so the picture leaves
# them out. The session writes no database.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

proc draw_picture {file} {
  set box [[ord::get_db_block] getBBox]
  set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Cells far smaller than a pixel show only when highlighted
  select -type Inst -name * -highlight 0
  save_image -resolution [expr {$size / 900.0}] $file
}

gui::show "draw_picture $out/$level.png" false
