# Equivalence of the ECO top's routed netlist with the synthesis of the
# patched RTL, driven by the variables that eco/eco2.mk exports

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

# The checker refuses paths through a symbolic link and inputs beside its
# job file, so it runs in the real folder with its inputs one level down.
file delete -force $::env(EQUIV_OUT)
file mkdir $::env(EQUIV_OUT)/in
set out [exec realpath $::env(EQUIV_OUT)]
set code [run python3 eco/equiv_copy.py --golden $::env(EQUIV_GOLDEN) --candidate $::env(EQUIV_CANDIDATE) \
  --drop-outputs {*}$::env(EQUIV_DROP_OUTPUTS) --box-pins {*}$::env(EQUIV_BOX_PINS) \
  --out-golden $out/in/golden.v --out-candidate $out/in/candidate.v]
if {$code != 0} {
  exit 5
}

set constants {}
foreach name $::env(EQUIV_CONSTANTS) {
  lappend constants "$name: 0"
}
set job [open $out/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$::env(EQUIV_TOP)'"
puts $job "verilog_design2_top: '$::env(EQUIV_TOP)'"
puts $job "liberty_files: [quoted [lmap lib $::env(EQUIV_LIBS) {file normalize $lib}]]"
puts $job "mode: settled"
puts $job "clock: [quoted $::env(EQUIV_CLOCKS)]"
puts $job "control_rule: off"
puts $job "constants: {[join $constants {, }]}"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: '$out/report.json'"
puts $job "log_file: '$out/eqcheck.log'"
close $job

cd $out
set code [run eqcheck --config job.yaml]
puts "equivalence exit $code"
exit $code
