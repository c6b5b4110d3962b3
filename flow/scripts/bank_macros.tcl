# Bank macro placement, drawn as u_bank0 sees it with its ports on the south

source $::env(FLOW_SCRIPTS)/util.tcl

set windows [insts_of_master fakeram7_64x256]
set hash_ways [insts_of_master fakeregfile_128x64]
if {[llength $windows] != 4 || [llength $hash_ways] != 2} {
  error "bank floorplan expects 4 window and 2 hash-way macros,\
    found [llength $windows] and [llength $hash_ways]"
}

# Roles from the hierarchy
foreach inst $windows {
  if {![regexp {gen_window\[(\d+)\].*u_(even|odd)} [plain_name $inst] -> way parity]} {
    error "window macro [$inst getName] has no way and parity in its name"
  }
  set window($way,$parity) $inst
}
foreach inst $hash_ways {
  if {![regexp {gen_way\[(\d+)\]} [plain_name $inst] -> way]} {
    error "hash-way macro [$inst getName] has no way in its name"
  }
  set table($way) $inst
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [row_pitch] site_width row_height
lassign [master_size $window(0,even)] window_width window_height
lassign [master_size $table(0)] table_width table_height

# Each macro brings 521 pins on 47 um of edge. A channel of 11 um between
# the two macros of a window pair leaves rows for the hold buffers at the
# write data and address pins; the read data leaves over the macros on M5.
# The M5 supply stripes every 2.7 um take about 14 more of the channel's
# vertical tracks than at 5.4 um, and the global route overflowed by one at
# the channel's mouth; 12 um gives back about 45 (runs/partition_power.rst).
set window_channel 12.0

# One row along the north edge
set window_y [snap_down [expr {$core_y1 - $window_height}] $core_y0 $row_height]
set table_y [snap_down [expr {$core_y1 - $table_height}] $core_y0 $row_height]

# Window pairs, pin edges facing across their channel
set west_odd_x [snap_up [expr {$core_x0 + $window_width + $window_channel}] $core_x0 $site_width]
set east_even_x [snap_down [expr {$core_x1 - 2 * $window_width - $window_channel}] $core_x0 $site_width]
place_macro_at $window(0,even) $core_x0 $window_y MY
place_macro_at $window(0,odd) $west_odd_x $window_y R0
place_macro_at $window(1,even) $east_even_x $window_y MY
place_macro_at $window(1,odd) [expr {$core_x1 - $window_width}] $window_y R0

# Hash ways back to back with the inner window macros, facing each other.
# Abutted, the hash macros' M4 supply bars break the spacing to the window
# macros' obstructions. A gap of eight sites (0.432 um) clears them and is a
# whole number of M3 and M5 pitches, so the vertical tracks still meet the
# hash macros' small pins.
set back_gap [expr {8 * $site_width}]
set table0_x [snap_up [expr {$west_odd_x + $window_width + $back_gap}] $core_x0 $site_width]
set table1_x [snap_down [expr {$east_even_x - $table_width - $back_gap}] $core_x0 $site_width]
place_macro_at $table(0) $table0_x $table_y MY
place_macro_at $table(1) $table1_x $table_y R0

set centre_channel [expr {$table1_x - $table0_x - $table_width}]
puts [format "window channels %.2f um, centre channel %.2f um" \
  [expr {$west_odd_x - $core_x0 - $window_width}] $centre_channel]
if {$centre_channel < 5.0} {
  error "centre channel of [format %.2f $centre_channel] um is too narrow"
}

# Channels
# Global placement keeps them free for the macros' wires, and the hold
# buffers that come after the clock tree fill them.
foreach {west east low} [list \
    $window(0,even) $window(0,odd) $window_y \
    $table(0) $table(1) $table_y \
    $window(1,even) $window(1,odd) $window_y] {
  soft_blockage [lindex [inst_box $west] 2] $low [lindex [inst_box $east] 0] $core_y1
}
