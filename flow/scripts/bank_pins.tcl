# Bank pin placement: every port on the south edge, facing the spine

source $::env(FLOW_SCRIPTS)/util.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# Results run east to the sequence partition, so they leave from the east
# quarter of the edge in both rows of banks.
set result_x0 [expr {$die_x0 + 0.75 * ($die_x1 - $die_x0)}]
set result_ports [port_names res_*]
set other_ports {}
foreach name [port_names *] {
  if {[lsearch -exact $result_ports $name] < 0} {
    lappend other_ports $name
  }
}

set_io_pin_constraint -pin_names $other_ports -region bottom:*
set_io_pin_constraint -pin_names $result_ports \
  -region bottom:[format %.3f $result_x0]-[format %.3f $die_x1]
