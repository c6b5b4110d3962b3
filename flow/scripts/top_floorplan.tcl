# Top floorplan: partitions and the sensor

source $::env(FLOW_SCRIPTS)/util.tcl

set banks [insts_of_master mf_bank]
set sequencers [insts_of_master mf_seq]
set sensors [insts_of_master mf_sensor]
if {[llength $banks] != 4 || [llength $sequencers] != 1 || [llength $sensors] != 1} {
  error "top floorplan expects 4 banks, 1 sequence partition and 1 sensor"
}
foreach inst $banks {
  if {![regexp {^u_bank(\d)$} [plain_name $inst] -> index]} {
    error "bank instance [$inst getName] is not u_bank0 to u_bank3"
  }
  set bank($index) $inst
}
set sequencer [lindex $sequencers 0]
set sensor [lindex $sensors 0]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [row_pitch] site_width row_height
lassign [master_size $bank(0)] bank_width bank_height
lassign [master_size $sequencer] seq_width seq_height
lassign [master_size $sensor] sensor_width sensor_height

# Sizes
# The spine is 48 um and the channels 12 um, on the row and site grid.
set spine [expr {$row_height * ceil(48.0 / $row_height - 1e-6)}]
set channel [expr {$site_width * floor(12.0 / $site_width + 1e-6)}]
set west_x [snap_up [expr {$core_x0 + 1.0}] $core_x0 $site_width]
set south_y [snap_down [expr {($die_y0 + $die_y1 - 2 * $bank_height - $spine) / 2}] $core_y0 $row_height]
set north_y [expr {$south_y + $bank_height + $spine}]
set east_x [expr {$west_x + $bank_width + $channel}]
set seq_y [snap_down [expr {$south_y + ($bank_height * 2 + $spine - $seq_height) / 2}] $core_y0 $row_height]

# u_seq keeps a column of rows between itself and the east edge for the
# output stream's port buffers, which would otherwise sit in the south
# margin and send all 79 wires along the edge. The channel west of u_seq,
# which carries no wires along it, takes what is left.
set port_column 2.4
set seq_x [snap_down [expr {$core_x1 - $::env(MACRO_ROWS_HALO_X) - $port_column - $seq_width}] \
  $core_x0 $site_width]
set seq_channel [expr {$seq_x - $east_x - $bank_width}]
if {$seq_channel < 2.0} {
  error "the partitions need [format %.3f [expr {2.0 - $seq_channel}]] um more width"
}

# The south row is mirrored about x, so every bank turns its pins to the spine
place_macro_at $bank(0) $west_x $north_y R0
place_macro_at $bank(1) $east_x $north_y R0
place_macro_at $bank(2) $west_x $south_y MX
place_macro_at $bank(3) $east_x $south_y MX
place_macro_at $sequencer $seq_x $seq_y R0

# Sensor
# It sits in the middle of the spine, in the channel between the banks,
# with its pins on the west edge towards the sensor interface.
# Its lower-left corner keeps the same place against the 21.6 um M9 strap
# pattern as in the first full pass (19.44 um past a VSS strap), where the
# VDD_SNS straps found free room over its body; centred on the channel of
# the frozen outlines, the grid builder left VDD_SNS without its M9 strap.
set sensor_x [expr {$west_x + $bank_width + ($channel - $sensor_width) / 2}]
set strap_phase [expr {fmod($sensor_x - $core_x0 - 5.4, 21.6)}]
set sensor_x [expr {$sensor_x + 19.44 - $strap_phase - ($strap_phase > 19.44 ? 0 : 21.6)}]
if {$sensor_x + $sensor_width < $west_x + $bank_width - 12.0} {
  set sensor_x [expr {$sensor_x + 21.6}]
}
# Of the wires that pass the sensor, 58% run in the lane below it
# (runs/top_congestion.rst), so it stands 2.16 um above the spine's centre,
# the step at which its pins meet the M4 tracks again.
set sensor_y [expr {$south_y + $bank_height + ($spine - $sensor_height) / 2 + 2.16}]
place_macro_at $sensor [snap_up $sensor_x $core_x0 $site_width] [snap_up $sensor_y $core_y0 $row_height] R0

puts [format "spine %.2f um from %.3f to %.3f, channels %.3f and %.3f um" \
  $spine [expr {$south_y + $bank_height}] $north_y $channel $seq_channel]
