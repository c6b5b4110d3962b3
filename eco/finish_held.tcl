# The ECO layout from the spliced DEF, as the routed stage of its flow
# variant. The DEF keeps no don't-touch marks, so the spares that the ECO
# left unused and their tie nets get theirs back.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

set block [ord::get_db_block]
set used {}
set channel [open $::env(ECO_SPARES_USED)]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    dict set used [lindex $line 0] 1
  }
}
close $channel

set kept 0
set channel [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $channel] \n] {
  if {[llength $line] != 6 || [string match #* $line]} {
    continue
  }
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco finish: spare $name is gone"
  }
  if {[dict exists $used $name]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  incr kept
}
close $channel
puts "eco finish: $kept spare cells and ties kept don't-touch, [dict size $used] spares used"
write_db $::env(RESULTS_DIR)/5_route.odb
