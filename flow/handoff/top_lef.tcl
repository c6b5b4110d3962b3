# LEF abstract of the routed top, with its supply pins on M9

source $::env(FLOW_SCRIPTS)/util.tcl

set lef $::env(HANDOFF_LEF)
file mkdir [file dirname $lef]
read_db $::env(RESULTS_DIR)/6_final.odb

# Supply pins
# The bumps land on the M9 straps, so each supply must have pin shapes there.
# A supply without them gets one for each of its M9 straps, in this session
# only.
set top_layer [[[ord::get_db] getTech] findLayer M9]
foreach name $::env(HANDOFF_SUPPLIES) {
  set net [[flow_block] findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name in the routed top"
  }
  set bterm [[flow_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        incr shapes
      }
    }
  }
  if {$shapes} {
    puts "supply $name: $shapes pin shapes on M9"
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
        odb::dbBox_create $bpin $top_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr shapes
      }
    }
  }
  if {!$shapes} {
    error "supply $name has no M9 strap to make a pin of"
  }
  puts "supply $name: $shapes pin shapes added on its M9 straps"
}

write_abstract_lef -bloat_occupied_layers $lef
