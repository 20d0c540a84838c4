# Views of a level for the one above, one corner a session: abstract LEF and a Liberty timing model
#
# With several corners loaded, every model gets the slow corner's clock-to-output, which hides hold at the top.

source [file dirname [info script]]/kit.tcl
set corner $::env(CORNER)
read_checkpoint 9_final $corner

# The views' constraints leave out the driving cells, which would count into every arc
setup_clocked_timing $cfg(views_sdc)
read_spef $build_dir/9_final.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $build_dir/${design}_$corner.lib
