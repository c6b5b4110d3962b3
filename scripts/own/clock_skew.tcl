# Clock arrival at the partition crossings in flat timing, one corner a session

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set out $::env(OWN_OUT)
set tag "skew $mode $corner"
set failures {}

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "FAIL $tag: $text"
}

source [file join [file dirname [info script]] flat_load.tcl]

# Sign-off's tolerance for registers on port paths in ASAP7: 5% of the
# period or 30 ps from the mean arrival, whichever is larger
set clock [get_clocks clk]
set period [get_property $clock period]
set tolerance [expr {max(0.05 * $period, 30.0)}]

# Clock latency of a register's clock pin, midway between early and late
proc latency {pin} {
  global clock
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pin of the flop behind a path's start or end, or nothing for a
# port or a clock gate
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc clock_pin {pin} {
  global flop_clock_pins
  if {[catch {get_cells -quiet -of_objects $pin} cells] || [llength $cells] != 1} {
    return ""
  }
  set name [get_full_name $cells]
  if {[dict exists $flop_clock_pins $name]} {
    return [dict get $flop_clock_pins $name]
  }
  return ""
}

set report [open $out/skew_${corner}.rpt w]
puts $report "clock arrival at crossing registers, mode $mode, corner $corner, tolerance [format %.0f $tolerance] ps"
set all {}
set rows {}
foreach instance $instances {
  foreach direction {input output} {
    set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    # A new search frees the path ends, so the registers are collected first
    set pairs {}
    foreach path $paths {
      set from [clock_pin [get_property $path startpoint]]
      set to [clock_pin [get_property $path endpoint]]
      if {$from ne "" && $to ne ""} {
        lappend pairs [list [get_full_name $from] $from [get_full_name $to] $to]
      }
    }
    set launch {}
    set capture {}
    set worst_skew 0.0
    foreach pair $pairs {
      lassign $pair from_name from to_name to
      foreach {name pin} $pair {
        if {![dict exists $all $name]} {
          set value [latency $pin]
          if {$value eq ""} {
            fail "no arrival of [get_name $clock] at $name"
            continue
          }
          dict set all $name $value
        }
      }
      if {![dict exists $all $from_name] || ![dict exists $all $to_name]} {
        continue
      }
      dict set launch $from_name [dict get $all $from_name]
      dict set capture $to_name [dict get $all $to_name]
      set skew [expr {[dict get $all $to_name] - [dict get $all $from_name]}]
      if {abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
      }
    }
    if {[dict size $launch] == 0} {
      continue
    }
    set launch_values [dict values $launch]
    set capture_values [dict values $capture]
    set text [format "%s %ss: %d launching registers %.1f to %.1f ps, %d capturing registers %.1f to %.1f ps, worst skew %.1f ps" \
      $instance $direction [dict size $launch] [tcl::mathfunc::min {*}$launch_values] [tcl::mathfunc::max {*}$launch_values] \
      [dict size $capture] [tcl::mathfunc::min {*}$capture_values] [tcl::mathfunc::max {*}$capture_values] $worst_skew]
    puts "$tag: $text"
    puts $report $text
    lappend rows $text
  }
}
if {[dict size $all] == 0} {
  fail "no register on any partition crossing"
  close $report
  exit 1
}

# Every crossing register against the mean of all of them
set values [dict values $all]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
puts "FIGURE skew_${corner}_mean_latency_ps [format %.1f $mean]"
puts "FIGURE skew_${corner}_spread_ps [format %.1f [expr {$high - $low}]]"
set outside {}
dict for {name value} $all {
  if {abs($value - $mean) > $tolerance} {
    lappend outside [list [expr {$value - $mean}] $name]
  }
}
set text [format "%d crossing registers, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
  [llength $values] $low $high $mean [expr {$high - $low}]]
puts $report $text
foreach item [lsort -real -index 0 $outside] {
  puts $report [format "outside the tolerance: %s %+.1f ps" [lindex $item 1] [lindex $item 0]]
}
close $report
if {[llength $outside]} {
  fail "$text; [llength $outside] registers more than [format %.0f $tolerance] ps from the mean"
}
if {[llength $failures]} {
  puts "FAIL $tag: [llength $failures] problems, details in $out/skew_${corner}.rpt"
  exit 1
}
puts "PASS $tag: $text, all within [format %.0f $tolerance] ps of the mean"
exit 0
