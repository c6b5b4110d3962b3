# Sequence partition pin placement

source $::env(FLOW_SCRIPTS)/util.tcl

# Logic band between the south and the north macros
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2}]
set macros [insts_of_master fakeram7_64x256]
set band_y0 0.0
set band_y1 1e9
foreach inst $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$y0 < $middle} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } else {
    set band_y1 [expr {min($band_y1, $y0)}]
  }
}

# Ports that meet the top's logic face the spine on the west edge, within
# the logic band. The output stream and its ready go to the die's east edge.
set east_ports [port_names m_seq_*]
set west_ports {}
foreach name [port_names *] {
  if {[lsearch -exact $east_ports $name] < 0} {
    lappend west_ports $name
  }
}

# At the top the partition is centred on the spine, and its west pins stay
# within the spine's height, where the top's wires arrive. Below it the
# channel to the banks is too narrow for them.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set spine_y0 [expr {($die_y0 + $die_y1 - $::env(SPINE_HEIGHT)) / 2}]
set spine_y1 [expr {$spine_y0 + $::env(SPINE_HEIGHT)}]
set west_region [format %.3f-%.3f [expr {max($band_y0, $spine_y0) + 1.0}] [expr {min($band_y1, $spine_y1) - 1.0}]]
set east_region [format %.3f-%.3f [expr {$band_y0 + 2.0}] [expr {$band_y1 - 2.0}]]
set_io_pin_constraint -pin_names $west_ports -region left:$west_region
set_io_pin_constraint -pin_names $east_ports -region right:$east_region
