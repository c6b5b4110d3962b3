# Top power grid: M1 to M6 as in the partitions, straps on M7 to M9

source $::env(FLOW_SCRIPTS)/util.tcl

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern .* -pin_pattern {^VDD_SNS$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Stripe pattern
set stripe_pitch 5.4
set half_pitch [expr {$stripe_pitch / 2}]
set strap_pitch [expr {4 * $stripe_pitch}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set m6_offset [expr {$half_pitch / 2}]
set m8_offset [expr {$strap_pitch / 4}]

# Standard cell grid
# The grid builder joins M6 to M8 by no stacked via alone, so sparse M7
# straps do it; across the partitions they take about 2% of the M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$half_pitch - 0.12}] \
  -pitch $stripe_pitch -offset [expr {$half_pitch / 2}] -nets {VSS VDD}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$half_pitch - 0.288}] \
  -pitch $stripe_pitch -offset $m6_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 8}] -nets {VSS VDD}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$half_pitch - 1.6}] \
  -pitch $strap_pitch -offset $m8_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 stripes meet the M7 straps
# The top's own stripes stop 1 um short of them. Where its M6 stripes ran up
# to the edge, their line ends hemmed in the wires to u_seq's M6 pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mf_bank mf_seq} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Sensor supply
# One VDD_SNS strap on M8 and one on M9 cross the sensor's body, in gaps
# between the top's own straps, which also pass over it above M7 and meet
# its VSS pins. They belong to the core grid and so run across the die,
# because a grid of the sensor's own would cut the top's straps over it.
set sensor [lindex [insts_of_master mf_sensor] 0]
lassign [inst_box $sensor] sensor_x0 sensor_y0 sensor_x1 sensor_y1
set strap_width 1.6
set clearance 0.8

# Free stretches of [low, high] between straps at first + k * pitch and
# first + step + k * pitch
proc strap_gaps {low high first pitch step width clearance} {
  set edges {}
  set centre [expr {$first - ceil(($first - $low) / $pitch + 1) * $pitch}]
  while {$centre < $high + $pitch} {
    lappend edges [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
    lappend edges [list [expr {$centre + $step - $width / 2}] [expr {$centre + $step + $width / 2}]]
    set centre [expr {$centre + $pitch}]
  }
  set gaps {}
  set previous $low
  foreach edge [lsort -real -index 0 $edges] {
    lassign $edge begin end
    set begin [expr {min($begin, $high)}]
    if {$begin - $previous >= $width + 2 * $clearance} {
      lappend gaps [list [expr {$previous + $clearance}] [expr {$begin - $clearance}]]
    }
    set previous [expr {max($previous, $end)}]
  }
  if {$high - $previous >= $width + 2 * $clearance} {
    lappend gaps [list [expr {$previous + $clearance}] [expr {$high - $clearance}]]
  }
  return $gaps
}

set m8_gaps [strap_gaps $sensor_y0 $sensor_y1 [expr {$core_y0 + $m8_offset}] \
  $strap_pitch $half_pitch $strap_width $clearance]
set m9_gaps [strap_gaps $sensor_x0 $sensor_x1 [expr {$core_x0 + $strap_pitch / 4}] \
  $strap_pitch [expr {$strap_pitch / 2}] $strap_width $clearance]
if {![llength $m8_gaps] || ![llength $m9_gaps]} {
  error "no room for VDD_SNS straps over the sensor"
}
lassign [lindex $m8_gaps 0] low high
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch \
  -offset [expr {($low + $high) / 2 - $core_y0}] -number_of_straps 1 -nets VDD_SNS
lassign [lindex $m9_gaps 0] low high
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
  -offset [expr {($low + $high) / 2 - $core_x0}] -number_of_straps 1 -nets VDD_SNS

define_pdn_grid -name sensor -voltage_domains CORE -macro -cells mf_sensor
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
