# ECO on the routed database: the last setup and hold misses, on extracted parasitics

source [file dirname [info script]]/kit.tcl
read_checkpoint 7_route {SS FF}
setup_scenes

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

extract_timing 8_eco_before
report_stage 8_eco_before

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= $cfg(eco_setup_margin) && $hold >= $cfg(eco_hold_margin)} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet their margins, nothing to change" $setup $hold]
} else {
  # Only the cells that the repair adds or resizes may move.
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$setup < $cfg(eco_setup_margin)} {
    repair_timing -setup -skip_pin_swap -setup_margin $cfg(eco_setup_margin)
  }
  repair_timing -hold -hold_margin $cfg(eco_hold_margin)
  detailed_placement
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
    -output_drc $build_dir/8_eco_drc.rpt -verbose 1
  extract_timing 8_eco
}

report_stage 8_eco
write_checkpoint 8_eco
