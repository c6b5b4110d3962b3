# Scan flop swap: DFFHQN to the SDFH of the same drive and threshold

source $::env(FLOW_SCRIPTS)/util.tcl

set block [flow_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped 0

foreach inst [insts_of_master DFFHQNx*_ASAP7_75t_*] {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }

  # The database swaps no masters whose pin counts differ, so each flop is
  # rebuilt under its own name. SDFH keeps the QN polarity.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [insts_of_master DFF*]]
puts "scan swap: $swapped flops now SDFH, $left other flops left as they are"
