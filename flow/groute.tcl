# Global route: congestion and timing on the routes, repair, routes updated

source [file dirname [info script]]/kit.tcl
read_checkpoint 5_cts {SS FF}
setup_scenes

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router writes its congestion report only when some edge overflows
file delete -force $build_dir/6_groute_congestion.rpt
global_route -verbose -congestion_report_file $build_dir/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute_first

global_route -start_incremental
tighten_outputs
repair_timing -setup {*}$cfg(repair_setup_options) -setup_margin $cfg(setup_margin)
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
file delete -force $build_dir/6_groute_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion.rpt
check_placement
setup_scenes

estimate_parasitics -global_routing
report_stage 6_groute
write_checkpoint 6_groute
