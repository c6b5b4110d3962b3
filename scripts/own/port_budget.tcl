# Port budget figures of every partition instance from flat timing

# A session (OWN_MODE and OWN_CORNER set) writes one figure a pin and side
# to OWN_OUT/MODE_CORNER.csv. Without OWN_MODE the script joins the
# sessions named in OWN_SESSIONS into OWN_OUT/port_budget.csv.
set out $::env(OWN_OUT)
set failures {}

proc fail {text} {
  global failures tag
  lappend failures $text
  puts "FAIL $tag: $text"
}

# Margins in ps
set setup_margin 50
set hold_margin 20

# Port groups, as the specification names them
proc group_of {port} {
  foreach prefix {m_seq_ lkp_ ww_ la_ res cr_ scan_ rst_n} {
    if {[string match $prefix* $port]} {
      return [expr {$prefix eq "res" ? "res_" : $prefix}]
    }
  }
  return [lindex [split $port {[}] 0]
}

set columns {mode corner instance module pin group direction side figure_ps mean_clock_ps at}

# Joined table
if {![info exists ::env(OWN_MODE)]} {
  set tag "budget table"
  set rows {}
  foreach session $::env(OWN_SESSIONS) {
    set path [file join $out $session.csv]
    if {![file isfile $path]} {
      fail "missing session $path"
      continue
    }
    set file [open $path]
    set header [gets $file]
    if {$header ne [join $columns ,]} {
      fail "unexpected header in $path"
    }
    set number 1
    while {[gets $file line] >= 0} {
      incr number
      set fields [split $line ,]
      if {[llength $fields] != [llength $columns]} {
        fail "$path:$number has [llength $fields] fields"
        continue
      }
      lassign $fields mode corner instance module pin group direction side figure mean at
      if {$figure ne "untimed" && (![string is double -strict $figure] || $side ni {max min})} {
        fail "$path:$number is not a figure: $line"
        continue
      }
      lappend rows $fields
    }
    close $file
  }

  # The budgets that each partition is laid out against: the port delays of
  # its constraints in file order, since a later line on the same port
  # replaces an earlier one
  set sdc_dir [expr {[info exists ::env(OWN_BUDGET_SDC_DIR)] ? $::env(OWN_BUDGET_SDC_DIR) : "constraints"}]
  set delays [dict create]
  foreach module [lsort -unique [lmap row $rows {lindex $row 3}]] {
    foreach mode [lsort -unique [lmap row $rows {lindex $row 0}]] {
      set path [file join $sdc_dir ${module}_$mode.sdc]
      if {![file isfile $path]} {
        fail "missing constraints $path"
        continue
      }
      set file [open $path]
      set found 0
      foreach line [split [read $file] \n] {
        if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$core_clock\s+-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+?)[\s\]]} \
              $line -> direction side value patterns]} {
          if {[regexp {^\s*set_(input|output)_delay} $line]} {
            fail "$path: port delay not read: $line"
          }
          continue
        }
        incr found
        foreach pattern [string trim $patterns "{}"] {
          dict lappend delays [list $module $mode $direction $side] [list $pattern $value]
        }
      }
      close $file
      if {!$found} {
        fail "no port delay in $path"
      }
    }
  }
  proc layout_budget {delays module mode direction side pin} {
    set budget "-"
    set key [list $module $mode $direction $side]
    if {[dict exists $delays $key]} {
      foreach entry [dict get $delays $key] {
        lassign $entry pattern value
        if {[string match $pattern $pin]} {
          set budget $value
        }
      }
    }
    return $budget
  }

  # Each pin against its own budget. For every group the table keeps the
  # worst figure, from which a budget is derived, and the pin with the
  # least margin to its layout's budget, which decides whether they agree.
  set worst {}
  set tightest {}
  set budgets {}
  foreach row $rows {
    lassign $row mode corner instance module pin group direction side figure mean at
    set key [list $module $group $direction $side $mode]
    if {$figure eq "untimed"} {
      dict incr untimed $key
      continue
    }
    dict incr timed $key
    dict set budgets $key [lsort -unique -real [concat [expr {[dict exists $budgets $key] ? [dict get $budgets $key] : {}}] \
      [lsearch -all -inline -not [list [layout_budget $delays $module $mode $direction $side $pin]] -]]]
    set later [expr {$side eq "max"}]
    if {![dict exists $worst $key] ||
        ($later && $figure > [lindex [dict get $worst $key] 0]) ||
        (!$later && $figure < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $figure $instance $pin $corner]
    }
    set layout [layout_budget $delays $module $mode $direction $side $pin]
    if {$layout eq "-"} {
      fail "$key: $instance $pin is timed, but the constraints set no budget"
      continue
    }
    set margin [expr {$later ? $layout - $figure : $figure - $layout}]
    if {![dict exists $tightest $key] || $margin < [lindex [dict get $tightest $key] 0]} {
      dict set tightest $key [list $margin $figure $instance $pin $corner $layout]
    }
  }

  # Derived budget: worst figure plus the margin, to 10 ps outward. The
  # layout's budget agrees when the top takes no more than it leaves (max)
  # and delivers no earlier than it assumes (min), at every pin.
  set table [open [file join $out port_budget.csv] w]
  puts $table "module,group,direction,side,mode,worst_ps,instance,pin,corner,timed,untimed,budget_ps,layout_budget_ps,agrees,tightest_pin,tightest_ps,tightest_budget_ps,margin_ps"
  set keys [lsort -unique [concat [dict keys $worst] [expr {[info exists untimed] ? [dict keys $untimed] : {}}]]]
  foreach key $keys {
    lassign $key module group direction side mode
    set count [expr {[info exists timed] && [dict exists $timed $key] ? [dict get $timed $key] : 0}]
    set missing [expr {[info exists untimed] && [dict exists $untimed $key] ? [dict get $untimed $key] : 0}]
    if {![dict exists $worst $key]} {
      set layout "-"
      set lines [list $module $mode $direction $side]
      foreach pattern [expr {[dict exists $delays $lines] ? [dict get $delays $lines] : {}}] {
        if {[group_of [string trimright [lindex $pattern 0] *]] eq $group} {
          set layout [lindex $pattern 1]
        }
      }
      puts $table [join [list {*}$key untimed - - - 0 $missing - $layout - - - - -] ,]
      continue
    }
    lassign [dict get $worst $key] figure instance pin corner
    if {$side eq "max"} {
      set budget [expr {10 * int(ceil(($figure + $setup_margin) / 10.0))}]
    } else {
      set budget [expr {10 * int(floor(($figure - $hold_margin) / 10.0))}]
    }
    set layout [join [dict get $budgets $key] /]
    if {![dict exists $tightest $key]} {
      set agrees no
      set least [list - - - - -]
    } else {
      lassign [dict get $tightest $key] margin least_figure least_instance least_pin least_corner least_layout
      set least [list "$least_instance $least_pin" [format %.1f $least_figure] $least_layout [format %.1f $margin]]
      if {$margin >= 0} {
        set agrees yes
      } else {
        set agrees no
        fail [format "%s: the top takes %.1f ps at %s %s, the layout's budget is %s ps" \
          $key $least_figure $least_instance $least_pin $least_layout]
      }
    }
    set row [list {*}$key [format %.1f $figure] $instance $pin $corner $count $missing $budget $layout $agrees {*}$least]
    puts $table [join $row ,]
    puts "$tag: [join $row { }]"
  }
  close $table
  if {[llength $failures]} {
    puts "FAIL $tag: [llength $failures] problems"
    exit 1
  }
  exit 0
}

# One session
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set tag "budget $mode $corner"

source [file join [file dirname [info script]] flat_load.tcl]

# Each partition's own constraints add the uncertainty, so it is taken out
# here. CRPR is off, so no figure takes credit for a common clock path.
set clock [get_clocks clk]
set clock_name [get_name $clock]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
sta::set_crpr_enabled 0
sta::find_requireds

# {arrival required} of data launched by a rise of clk, latest or earliest
proc data_times {pin side} {
  global clock_name
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set required ""
  set other [expr {$side eq "max" ? "min" : "max"}]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> launch] || $launch ne $clock_name} continue
      if {[string match "*(clock*" [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$side $arrival $time]}]
      set time [sta::time_sta_ui [$path required]]
      if {abs($time) < 1e9} {
        set required [expr {$required eq "" ? $time : [tcl::mathfunc::$other $required $time]}]
      }
    }
    $paths finish
  }
  return [list $arrival $required]
}

# Early and late rise of clk at a clock pin, or nothing
proc clock_times {pin} {
  global clock_name
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock_name} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $times
}

# Mean clock arrival at each instance's registers, midway between early
# and late. Memories and clock gates are no registers of the tree.
set sum {}
set count {}
set skipped 0
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $instances} continue
  set cell [get_cells -of_objects $pin]
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_memory]} continue
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
  set times [clock_times $pin]
  if {[llength $times] == 0} {
    incr skipped
    continue
  }
  set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  dict set sum $instance [expr {([dict exists $sum $instance] ? [dict get $sum $instance] : 0.0) + $latency}]
  dict incr count $instance
}
if {$skipped} {
  fail "$skipped register clock pins without a clock arrival"
}
set mean {}
foreach instance $instances {
  if {![dict exists $count $instance]} {
    fail "no registers of $instance"
    continue
  }
  dict set mean $instance [expr {[dict get $sum $instance] / [dict get $count $instance]}]
  puts [format "%s: %s mean clock arrival %.1f ps over %d registers" $tag $instance [dict get $mean $instance] [dict get $count $instance]]
}
if {[llength $failures]} {
  exit 1
}

# Figures
# An input's figure is its latest (or earliest) arrival at the first load
# inside the instance. An output's is the time from its driver inside the
# instance to the capture, less the capture clock's offset from the mean.
# The whole boundary net is thus counted outside the partition.
set rows [open $out/${mode}_${corner}.csv w]
puts $rows [join $columns ,]
foreach instance $instances {
  set module [get_property [get_cells $instance] ref_name]
  set reference [dict get $mean $instance]
  foreach pin [get_pins $instance/*] {
    set port [$pin port_name]
    set direction [get_property $pin direction]
    if {$port eq $clock_name} continue
    set inside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
      if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
        lappend inside $other
      }
    }
    $connected finish
    foreach side {max min} {
      set figure ""
      set at ""
      foreach other $inside {
        lassign [data_times $other $side] arrival required
        if {$direction eq "input" && $arrival ne ""} {
          set value [expr {$arrival - $reference}]
        } elseif {$direction eq "output" && $required ne ""} {
          set value [expr {$side eq "max" ? $period + $reference - $required : $reference - $required}]
        } else {
          continue
        }
        if {$figure eq "" || ($side eq "max" && $value > $figure) || ($side eq "min" && $value < $figure)} {
          set figure $value
          set at [get_full_name $other]
        }
      }
      if {$figure eq ""} {
        set figure untimed
      } else {
        set figure [format %.1f $figure]
      }
      puts $rows [join [list $mode $corner $instance $module $port [group_of $port] $direction $side \
        $figure [format %.1f $reference] $at] ,]
    }
  }
}
close $rows

if {[llength $failures]} {
  puts "FAIL $tag: [llength $failures] problems"
  exit 1
}
puts "$tag: figures in $out/${mode}_${corner}.csv"
exit 0
