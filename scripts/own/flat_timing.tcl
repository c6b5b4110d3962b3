# Flat timing across the levels, one mode and corner a session

set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set out $::env(OWN_OUT)
set tag "flat $mode $corner"
set failures {}

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "FAIL $tag: $text"
}

source [file join [file dirname [info script]] flat_load.tcl]

# Figures
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set report [open $out/${mode}_${corner}.rpt w]
puts $report "flat timing, mode $mode, corner $corner"
puts $report "top $top_netlist, parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
foreach level $levels {
  puts $report "[lindex $level 0] [lindex $level 1], parasitics [expr {[lindex $level 2] eq "" ? "none" : [lindex $level 2]}]"
}
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  set text [format "%s %.1f ps" $name [sta::time_sta_ui $value]]
  puts $report $text
  puts "FIGURE flat_${mode}_${corner}_$name [format %.1f [sta::time_sta_ui $value]]"
}

# Worst path of the whole design at each check, so that a negative figure
# above names its path
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path in the design"
    continue
  }
  set path [lindex $paths 0]
  set text [format "design %s worst %.1f ps from %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $text
  puts "$tag: $text"
  with_output_to_variable detail [list report_checks -path_delay $delay \
    -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -digits 1]
  puts $report $detail
}

# Worst paths across each partition's boundary
foreach instance $instances {
  set pins [get_pins $instance/*]
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $check path crosses the boundary of $instance"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set text [format "%s %s worst %.1f ps from %s to %s" $instance $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $text
    puts "$tag: $text"
    with_output_to_variable detail [list report_checks -through $pins -path_delay $delay -group_path_count 1 \
      -format full_clock_expanded -digits 1]
    puts $report $detail
  }
}
# Clocks that must have no path between them (mode func)
# The phase of sns_clk against axil_clk depends on the clk edge at which the
# divider leaves reset, so no path may join the two in either direction.
set apart [expr {[info exists ::env(OWN_APART)] ? $::env(OWN_APART) : ""}]
foreach pair $apart {
  lassign [split $pair :] from to
  if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
    fail "clock $from or $to is not defined"
    continue
  }
  foreach {launch capture} [list $from $to $to $from] {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay min_max -group_path_count 10]
    set text "paths from $launch to $capture: [llength $paths]"
    puts $report $text
    puts "$tag: $text"
    if {[llength $paths]} {
      fail "[llength $paths] paths from $launch to $capture, which must stay apart"
    }
  }
}
close $report

set setup_ps [sta::time_sta_ui $setup_wns]
set hold_ps [sta::time_sta_ui $hold_wns]
if {$setup_ps < 0} {
  fail [format "setup WNS %.1f ps, TNS %.1f ps" $setup_ps [sta::time_sta_ui $setup_tns]]
}
if {$hold_ps < 0} {
  fail [format "hold WNS %.1f ps, TNS %.1f ps" $hold_ps [sta::time_sta_ui $hold_tns]]
}
if {[llength $failures]} {
  puts "FAIL $tag: [llength $failures] problems, excerpt in $out/${mode}_${corner}.rpt"
  exit 1
}
puts [format "PASS %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag $setup_ps $hold_ps]
exit 0
