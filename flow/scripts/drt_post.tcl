# After detailed routing: nets at the checker's markers routed again

# The router can stop with a few markers it could not clear, and sign-off
# allows none. The wires of the nets named at each marker are removed and
# those nets routed again, for a few rounds.
set marker_file $::env(REPORTS_DIR)/5_route_drc_check.rpt
for {set round 1} {$round <= 3} {incr round} {
  drt::check_drc -output_file $marker_file
  set channel [open $marker_file]
  set nets {}
  set markers 0
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS VDD_SNS}} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  puts "detailed route: $markers markers after round $round"
  set nets [lsort -unique $nets]
  if {!$markers || ![llength $nets]} {
    break
  }
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route: [llength $nets] nets routed again"
  detailed_route {*}$::all_args
}
