# Equivalence of a netlist with its RTL, driven by the variables that
# tools.mk exports

proc run {args} {
  puts "+ [join $args]"
  if {[catch {exec {*}$args >@stdout 2>@stderr} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      puts stderr $message
      set code 5
    }
    return $code
  }
  return 0
}

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

set top        $::env(EQUIV_TOP)
set rtl        $::env(EQUIV_RTL)
set netlist    $::env(EQUIV_NETLIST)
set stages     $::env(EQUIV_STAGES)
set std_libs   $::env(EQUIV_STD_LIBS)
set macro_libs $::env(EQUIV_MACRO_LIBS)
set boxes      $::env(EQUIV_BLACKBOXES)
set params     $::env(EQUIV_PARAMS)
set clocks     $::env(EQUIV_CLOCKS)
set scan_hold  $::env(EQUIV_SCAN)
set scan_ports $::env(EQUIV_SCAN_OUTPUTS)

# Working folder
# The checker refuses paths through a symbolic link and inputs beside its
# job file, so it runs in the real folder with its inputs one level down.
file delete -force $::env(EQUIV_OUT)
file mkdir $::env(EQUIV_OUT)/in
set out [exec realpath $::env(EQUIV_OUT)]
set root [pwd]
foreach file [concat $rtl $std_libs $macro_libs [list $netlist]] {
  if {![file exists $file]} {
    puts stderr "missing input $file"
    exit 5
  }
}
if {![file isdirectory $stages]} {
  puts stderr "missing synthesis stages $stages"
  exit 5
}

# Reference
set ref_args [list gatesyn ref --top $top --findings $out/in/ref.findings -o $out/in/ref.v]
foreach lib [concat $std_libs $macro_libs] {
  lappend ref_args --lib [file normalize $lib]
}
foreach box $boxes {
  lappend ref_args --blackbox $box
}
foreach param $params {
  lappend ref_args -G $param
}
foreach port $scan_ports {
  lappend ref_args --remove-port $port
}
foreach file $rtl {
  lappend ref_args [file normalize $file]
}
set code [run {*}$ref_args]
if {$code != 0} {
  puts stderr "reference failed with exit $code"
  exit $code
}

# Netlist copy
# Stitched scan outputs have no counterpart in the RTL, which ties them low,
# so they leave the copy as they left the reference.
set channel [open $netlist r]
set text [read $channel]
close $channel
foreach port $scan_ports {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    puts stderr "no module header in $netlist"
    exit 5
  }
  lassign $list_range first last
  set kept {}
  set removed 0
  foreach name [split [string range $text $first $last] ,] {
    if {[string trim $name] eq $port} {
      incr removed
    } else {
      lappend kept [string trim $name]
    }
  }
  set text [string replace $text $first $last [join $kept ",\n    "]]
  set found [regsub -line "^\\s*output\\s+(\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?$port\\s*;" $text "  wire \\1$port;" text]
  if {$found != 1 || $removed != 1} {
    puts stderr "output $port not found once in $netlist"
    exit 5
  }
}
set channel [open $out/in/net.v w]
puts -nonewline $channel $text
close $channel
file copy $stages $out/in/stages

# Unknowns in the reference
# Where the RTL leaves a value open, the netlist may hold any value there.
set golden_x free
set channel [open $out/in/ref.findings r]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case z}} {
    set golden_x dont_care
  }
}
close $channel

# Job
set libs {}
foreach lib [concat $std_libs $macro_libs] {
  lappend libs [file normalize $lib]
}
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {[llength $scan_hold]} {
  set held {}
  foreach pair $scan_hold {
    lassign [split $pair =] name value
    lappend held "$name: $value"
  }
  puts $job "constants: {[join $held {, }]}"
}
puts $job {hints: ['in/stages']}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# Proof
cd $out
set code [run eqcheck --config job.yaml]
cd $root
puts "equivalence of $netlist: exit $code"
exit $code
