# Top pin placement

source $::env(FLOW_SCRIPTS)/util.tcl

set bank_boxes {}
foreach inst [insts_of_master mf_bank] {
  lappend bank_boxes [inst_box $inst]
}
lassign [inst_box [lindex [insts_of_master mf_seq] 0]] seq_x0 seq_y0 seq_x1 seq_y1

# Spine between the rows, channel between the columns
set spine_y0 0.0
set spine_y1 1e9
set channel_x0 0.0
set channel_x1 1e9
foreach box $bank_boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 < $seq_y0 + ($seq_y1 - $seq_y0) / 2} {
    set spine_y0 [expr {max($spine_y0, $y1)}]
  } else {
    set spine_y1 [expr {min($spine_y1, $y0)}]
  }
  if {$x0 < 1.0 + [lindex [die_box] 0] + 2.0} {
    set channel_x0 [expr {max($channel_x0, $x1)}]
  } else {
    set channel_x1 [expr {min($channel_x1, $x0)}]
  }
}

# Output stream pins of the sequence partition, on its east edge
set stream_y0 1e9
set stream_y1 0.0
foreach iterm [[lindex [insts_of_master mf_seq] 0] getITerms] {
  if {[string match m_seq_* [[$iterm getMTerm] getName]]} {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set y [expr {$seq_y0 + [to_um [$box yMin]]}]
        set stream_y0 [expr {min($stream_y0, $y)}]
        set stream_y1 [expr {max($stream_y1, $y)}]
      }
    }
  }
}

# The input stream enters the west end of the spine and the output stream
# leaves beside the sequence partition's own output pins. The AXI4-Lite
# pins sit over the channel that leads down to the registers, and the
# south pins below the same channel.
set centre [expr {($channel_x0 + $channel_x1) / 2}]
set span 40.0
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region left:[format %.3f-%.3f [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]]
set_io_pin_constraint -pin_names [port_names m_seq_*] \
  -region right:[format %.3f-%.3f $stream_y0 $stream_y1]
set_io_pin_constraint -pin_names [port_names s_axil_* axil_*] \
  -region top:[format %.3f-%.3f [expr {$centre - $span}] [expr {$centre + $span}]]
set_io_pin_constraint -pin_names [port_names clk rst_n scan_*] \
  -region bottom:[format %.3f-%.3f [expr {$centre - $span}] [expr {$centre + $span}]]
