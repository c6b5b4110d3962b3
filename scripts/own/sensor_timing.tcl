# Sensor pins in the top's timing paths, one mode a session

set mode $::env(OWN_MODE)
set failures 0

proc fail {text} {
  global failures mode
  incr failures
  puts "FAIL sensor timing $mode: $text"
}

foreach path [concat $::env(OWN_LIBS) [list $::env(OWN_NETLIST) $::env(OWN_SDC)]] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}
if {$failures} {
  exit 1
}

foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
read_verilog $::env(OWN_NETLIST)
link_design $::env(OWN_TOP)
read_sdc $::env(OWN_SDC)
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
}
set_propagated_clock [all_clocks]

set sensor [get_cells -quiet $::env(OWN_SENSOR)]
if {[llength $sensor] != 1} {
  fail "no instance $::env(OWN_SENSOR)"
  exit 1
}

# Worst setup and hold paths through a pin, or nothing
proc worst {kind pin} {
  set found {}
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths {*}$kind $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq "-INF"} {
        continue
      }
      lappend found [format "%s %.1f ps at %s" $check $slack [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  return [join $found ", "]
}

foreach pin [get_pins -of_objects $sensor] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set pin_name [get_property $pin lib_pin_name]
  if {$pin_name in {VDD_SNS VSS}} {
    continue
  }
  if {[get_property $pin is_clock]} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks]} {
      puts "PASS sensor timing $mode: $name is clocked by [get_full_name $clocks]"
    } else {
      fail "$name is a clock pin that no clock reaches"
    }
    continue
  }
  set kind [expr {$direction eq "input" ? "-to" : "-from"}]
  set found [worst $kind $pin]
  if {$found eq ""} {
    fail "$name lies on no timed path"
  } else {
    puts "PASS sensor timing $mode: $name, $found"
  }
}

if {$failures} {
  puts "FAIL sensor timing $mode: $failures pins not timed"
  exit 1
}
puts "PASS sensor timing $mode: every signal pin of $::env(OWN_SENSOR) is timed"
exit 0
