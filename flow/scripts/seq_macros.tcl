# Sequence partition macro placement

source $::env(FLOW_SCRIPTS)/util.tcl

set macros [insts_of_master fakeram7_64x256]
if {[llength $macros] != 6} {
  error "sequence floorplan expects 6 window macros, found [llength $macros]"
}
foreach inst $macros {
  if {![regexp {g_copy\[(\d+)\].*u_(even|odd)} [plain_name $inst] -> copy parity]} {
    error "window macro [$inst getName] has no copy and parity in its name"
  }
  set window($copy,$parity) $inst
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [row_pitch] site_width row_height
lassign [master_size $window(0,even)] macro_width macro_height

set odd_x [snap_down [expr {$core_x1 - $macro_width}] $core_x0 $site_width]
set north_y [snap_down [expr {$core_y1 - $macro_height}] $core_y0 $row_height]
set middle_y [snap_down [expr {$north_y - $macro_height}] $core_y0 $row_height]

# Copies 0 and 1 at the north end, copy 2 at the south end
# Each pair faces across the channel that holds its aligner and compare.
# The offset history in the band between the ends drives all six address
# buses in one cycle, so every macro turns its address pins to the band:
# the north pairs are mirrored about x.
place_macro_at $window(0,even) $core_x0 $north_y R180
place_macro_at $window(0,odd) $odd_x $north_y MX
place_macro_at $window(1,even) $core_x0 $middle_y R180
place_macro_at $window(1,odd) $odd_x $middle_y MX
place_macro_at $window(2,even) $core_x0 $core_y0 MY
place_macro_at $window(2,odd) $odd_x $core_y0 R0

set channel [expr {$odd_x - $core_x0 - $macro_width}]
set band [expr {[lindex [inst_box $window(1,even)] 1] - [lindex [inst_box $window(2,even)] 3]}]
puts [format "channel %.2f um wide, logic band %.2f um tall" $channel $band]
