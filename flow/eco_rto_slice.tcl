# Slice ECO of release 1.1: spare cell groups on the final database of release 1.0

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/spares.tcl
read_kit_libs {SS FF}
read_db $::env(START_DB)
setup_scenes

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

extract_timing 8_eco_before
report_stage 8_eco_before

# Spares, routed incrementally
set block [ord::get_db_block]
global_route -start_incremental
set touched [spares_add $block {u_ring u_head_scanner u_quantile}]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
  -output_drc $build_dir/8_eco_drc.rpt -verbose 1

extract_timing 8_eco
report_stage 8_eco
write_checkpoint 8_eco
