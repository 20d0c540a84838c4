# Slice views for the top: abstract LEF and a Liberty timing model

source [file dirname [info script]]/kit.tcl
read_checkpoint 4_place

# The views' constraints leave out the driving cells, which would count into every arc
setup_timing $cfg(views_sdc)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss -cell_name $design $build_dir/$design.lib
