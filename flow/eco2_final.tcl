# Final database of release 1.2 from the spliced DEF: parasitics, reports, and the netlist without tap and fill
# cells. No cell is placed here, fill included, since the base layers stay as release 1.1 left them.

source [file dirname [info script]]/kit.tcl
read_kit_libs {SS FF}
read_kit_lefs
read_def $build_dir/8_eco.def
setup_scenes

check_placement
extract_timing 9_final
report_stage 9_final
write_checkpoint 9_final

write_verilog -remove_cells [concat $cfg(tap_cell) $cfg(fill_cells)] $build_dir/9_final.v
