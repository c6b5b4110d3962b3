# Partition power grid: M1 and M2 rails, M5 and M6 stripes, pins on M6

source $::env(FLOW_SCRIPTS)/util.tcl

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe pattern
# The stripes are twice the width of the first routed banks', which dropped
# 0.64% on VDD and 0.85% on VSS against the partition's share of 0.4%.
set stripe_pitch 5.4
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
set m5_offset [expr {$half_pitch / 2}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width \
  -spacing [expr {$half_pitch - $m5_width}] -pitch $stripe_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$half_pitch - $m6_width}] -pitch $stripe_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' supply pins are M4 bars across their width, reached from the
# M5 stripes that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
