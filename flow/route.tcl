# Detailed route

source [file dirname [info script]]/kit.tcl
read_checkpoint 6_groute {SS FF}
setup_scenes

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
  -output_drc $build_dir/7_route_drc.rpt -verbose 1

extract_timing 7_route
report_stage 7_route
write_checkpoint 7_route
