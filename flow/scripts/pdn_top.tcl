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
set m9_offset [expr {$strap_pitch / 4}]

# Standard cell grid
# The grid builder joins M6 to M8 by no stacked via alone, so sparse M7
# straps do it.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$half_pitch - 0.12}] \
  -pitch $stripe_pitch -offset [expr {$half_pitch / 2}] -nets {VSS VDD}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$half_pitch - 0.288}] \
  -pitch $stripe_pitch -offset $m6_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 8}] -nets {VSS VDD}

# M8 and M9 carry no signals, so their straps have the layers' largest
# width, 2 um, at the spacing that width needs. M9 keeps a gap between
# pairs for the sensor's supply strap; the grid builder left no strap in
# gaps narrower than about 5 um.
set upper_width 2.0
set upper_step 3.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$upper_step - $upper_width}] \
  -pitch 6.0 -offset $m8_offset -nets {VSS VDD}
set m9_pitch 10.8
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$upper_step - $upper_width}] \
  -pitch $m9_pitch -offset $m9_offset -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 stripes meet M7 straps of their own
# The top's own stripes stop 1 um short of them. Where its M6 stripes ran up
# to the edge, their line ends hemmed in the wires to u_seq's M6 pins. Over
# the partitions a VSS and a VDD strap stand side by side every 5.4 um,
# 0.704 um apart (11 tracks), one pair over the partition's centre line,
# because the static drop
# analysis draws each partition's current from its M6 pin stripes there
# (runs/top_power.rst). In the spine half that density already gave a
# track of overflow beside the sensor. The straps take about 8% of the M7
# tracks over the partitions.
set pair_step 0.704
foreach master {mf_bank mf_seq} {
  set width [lindex [master_size [lindex [insts_of_master $master] 0]] 0]
  set first [expr {fmod($width / 2 - $pair_step / 2, $strap_pitch / 4)}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing [expr {$pair_step - 0.544}] \
    -pitch [expr {$strap_pitch / 4}] -offset $first -nets {VSS VDD}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $master -layers {M7 M8}
}

# Sensor supply
# The sensor's own grid takes M8 over its body, with VSS and VDD_SNS straps
# across its M7 pins. One VDD_SNS strap on M9, in a gap between the top's
# straps, feeds them from the bump over the sensor's centre, and the top's
# M9 VSS straps that pass over the body meet the VSS straps.
set sensor [lindex [insts_of_master mf_sensor] 0]
lassign [inst_box $sensor] sensor_x0 sensor_y0 sensor_x1 sensor_y1
set sensor_width 1.6
set clearance 1.05

# Free stretches of [low, high] between straps of a width at first +
# k * pitch and first + step + k * pitch, each with room for a strap of need
proc strap_gaps {low high first pitch step width need clearance} {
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
    if {$begin - $previous >= $need + 2 * $clearance} {
      lappend gaps [list [expr {$previous + $clearance}] [expr {$begin - $clearance}]]
    }
    set previous [expr {max($previous, $end)}]
  }
  if {$high - $previous >= $need + 2 * $clearance} {
    lappend gaps [list [expr {$previous + $clearance}] [expr {$high - $clearance}]]
  }
  return $gaps
}

set m9_gaps [strap_gaps $sensor_x0 $sensor_x1 [expr {$core_x0 + $m9_offset}] \
  $m9_pitch $upper_step $upper_width $sensor_width $clearance]
if {![llength $m9_gaps]} {
  error "no room for a VDD_SNS strap over the sensor"
}
lassign [lindex $m9_gaps 0] low high
add_pdn_stripe -grid core -layer M9 -width $sensor_width -pitch $m9_pitch \
  -offset [expr {($low + $high) / 2 - $core_x0}] -number_of_straps 1 -nets VDD_SNS

define_pdn_grid -name sensor -voltage_domains CORE -macro -cells mf_sensor \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sensor -layer M8 -width $sensor_width \
  -spacing [expr {$upper_step - $sensor_width}] -pitch [expr {2 * $upper_step}] \
  -offset 1.0 -nets {VSS VDD_SNS}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
