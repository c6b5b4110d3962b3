# Failure branches of the memory clock check in flow/scripts/cts_post.tcl.
# Reads a level's database after the clock tree, changes one memory clock
# pin (TEST_CASE open: left unconnected; root: moved onto the clk port net)
# and sources the check, which must stop. Run through the flow's "run"
# target with RUN_SCRIPT set to this file, TEST_MACRO and TEST_CASE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set macro [$block findInst $::env(TEST_MACRO)]
set iterm [$macro findITerm clk]
puts "memory clock pin [$macro getName]/clk on net [[$iterm getNet] getName]"
switch $::env(TEST_CASE) {
  open {
    $iterm disconnect
    puts "case open: pin left unconnected"
  }
  root {
    set net [[$block findBTerm clk] getNet]
    $iterm disconnect
    $iterm connect $net
    puts "case root: pin moved to the port net [$net getName]"
  }
}
if {[catch {source $::env(FLOW_SCRIPTS)/cts_post.tcl} message]} {
  puts "STOPPED: $message"
} else {
  puts "NOT STOPPED"
}
