# Partition power grid: M1 and M2 rails, M5 and M6 stripes, pins on M6

source $::env(FLOW_SCRIPTS)/util.tcl

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe pattern
# The M6 stripes are the partition's supply pins. The M5 stripes feed the
# M1 and M2 rails, whose resistance over the distance to the next stripe
# gave most of the drop at the clock leaf buffers at the ends of rows beside
# the macros (0.61% and 0.49% with both layers at a pitch of 5.4 um). A
# level sets the pitches in PDN_M5_PITCH and PDN_M6_PITCH
# (runs/partition_power.rst).
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
set stripe_pitch [expr {[info exists ::env(PDN_M6_PITCH)] ? $::env(PDN_M6_PITCH) : 5.4}]
set m5_width $::env(PDN_M5_WIDTH)
set m6_width $::env(PDN_M6_WIDTH)
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set half_pitch [expr {$stripe_pitch / 2}]

# VSS and VDD alternate at half the pitch. A first centre c with 2c = H
# modulo the pitch maps the stripes onto themselves under a mirror about x,
# so both rows of banks show the top the same stripes.
set height [expr {$die_y1 - $die_y0}]
set vdd_centre [expr {fmod($height, $stripe_pitch) / 2.0}]
while {$vdd_centre - $m6_width / 2 < $core_y0 - $die_y0} {
  set vdd_centre [expr {$vdd_centre + $stripe_pitch}]
}

# Offsets count from the core origin to the first stripe's centre line
set m6_offset [expr {$vdd_centre - ($core_y0 - $die_y0)}]
set m5_offset [expr {$m5_pitch / 4}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$half_pitch - $m6_width}] -pitch $stripe_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' supply pins are M4 bars across their width, reached from the
# M5 stripes that pass over them. With PDN_MACRO_M5_WIDTH set, the macros
# get M5 stripes of their own at that width, on the core's pitch and
# offset, since their current enters at a few crossings of M4 and M5.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
if {[info exists ::env(PDN_MACRO_M5_WIDTH)]} {
  set macro_m5_width $::env(PDN_MACRO_M5_WIDTH)
  add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width \
    -spacing [expr {$m5_pitch / 2 - $macro_m5_width}] -pitch $m5_pitch \
    -offset [expr {$m5_offset + $core_x0 - $die_x0}]
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}
