# Port timing of the top at zero external delay, through the flat routed
# design (HANDOFF_SIDE flat) or through the top's Liberty (model), one corner
# a session

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set top $::env(OWN_TOP)
set out $work
set tag "handoff $side $corner"
set failures {}

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "FAIL $tag: $text"
}

# Worst setup and hold path of every data port, in ps. Clock ports carry no
# data path of their own.
proc write_port_figures {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file_name w]
  foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in $clock_ports} {
      continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths $ends $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq ""} {
        puts $channel "$name $direction $check none"
        continue
      }
      set kind [expr {[$worst is_path_delay] ? "path_delay" : [$worst is_output_delay] ? "output" : "check"}]
      puts $channel [format "%s %s %s %.2f %.2f %s %s" $name $direction $check \
        [expr {[$worst slack] * 1e12}] [expr {[$worst data_arrival_time] * 1e12}] $kind \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $channel
}

if {$side eq "flat"} {
  # The mode's constraints lose set_driving_cell, as for the Liberty, and
  # their port delays, which are set to zero below. A delay against a
  # reference pin can't be unset once read.
  set source [open $::env(HANDOFF_MODE_SDC)]
  set ::env(OWN_SDC) $work/${top}_${corner}_flat.sdc
  set sdc [open $::env(OWN_SDC) w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
      puts $sdc $line
    }
  }
  close $source
  close $sdc
  # The copy reads the grade's period from beside itself
  file copy -force [file join [file dirname $::env(HANDOFF_MODE_SDC)] grade.tcl] $work/grade.tcl
  source $::env(HANDOFF_FLAT_LOAD)
  if {[llength $failures]} {
    exit 1
  }

  # Each port's clock, from the constraints that the layout wrote
  set channel [open $::env(HANDOFF_PORT_SDC)]
  set port_clocks {}
  foreach line [split [string map [list "\\\n" ""] [read $channel]] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
          $line -> direction clock port]} {
      dict set port_clocks $port $clock
    }
  }
  close $channel
  if {![dict size $port_clocks]} {
    fail "no port delay in $::env(HANDOFF_PORT_SDC)"
    exit 1
  }

  # Zero external delay against the port's clock, at the clock's source
  dict for {port clock} $port_clocks {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock $clock $object
    } else {
      set_output_delay 0 -clock $clock $object
    }
  }
  write_port_figures $work/ports_flat_$corner.txt

  # Constraints of the model: those that name ports and clocks alone. The
  # model's delay arcs are nominal, so the chip's own derate applies to them
  # as it does to the flat design, while its setup and hold arcs already
  # carry the derate of the paths inside.
  write_sdc -digits 4 $work/${top}_${corner}_zero.sdc
  set channel [open $work/${top}_${corner}_zero.sdc]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  set generated [lmap clock [all_clocks] {
    expr {[get_property $clock is_generated] ? [get_name $clock] : [continue]}
  }]
  set channel [open $work/${top}_${corner}_model.sdc w]
  foreach command [split $text \n] {
    if {[regexp {get_(pins|cells|nets|lib_cells|lib_pins)|^create_generated_clock|^current_design} $command]} {
      continue
    }
    if {[llength [lmap clock $generated {expr {[string match "*$clock*" $command] ? 1 : [continue]}}]]} {
      continue
    }
    puts $channel $command
  }
  close $channel

  # Wrapper around the model, with the top's ports
  set channel [open $top_netlist]
  set ports {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $channel
  set channel [open $work/${top}_wrapper.v w]
  puts $channel "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $top u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $work/${top}_wrapper.v
  link_design ${top}_wrapper
  read_sdc $work/${top}_${corner}_model.sdc
  set_propagated_clock [all_clocks]
  write_port_figures $work/ports_model_$corner.txt
}

puts "PASS $tag: [file join $work ports_${side}_$corner.txt]"
exit 0
