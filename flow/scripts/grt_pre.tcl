# Before global routing: the level's own layer capacity

# Placement keeps the platform's adjustment, which the floorplan stored.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Clock nets into a partition
# The tree gives its nets a rule of double spacing. A partition's pins stand
# one track apart along its edge, with its obstruction behind them, so a net
# under that rule cannot reach a pin there from the side: at the top the
# global router took the clock to mf_seq's west pin 234 um round over the
# partition on M7, for 80 ps of latency (runs/top_frozen.rst). These nets
# are a few um long and route with the default rule.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    puts "clock net [$net getName] into [$inst getName]/[[$iterm getMTerm] getName] routes with the default rule"
    $net setNonDefaultRule NULL
  }
}
