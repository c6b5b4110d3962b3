# A faulty copy of the ECO layout for the spare map's fault case: one used
# spare flop is clocked from a gated clock

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set flop [$block findInst $::env(ECO_FAULT_FLOP)]
set gated [[[$block findInst $::env(ECO_FAULT_GATE)] findITerm GCLK] getNet]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $gated
puts "eco fault: [$flop getName]/CLK on [$gated getName]"
write_db $::env(ECO_LAYOUT)
