# Fill, final checks, and the final database, DEF, netlist and parasitics

source [file dirname [info script]]/kit.tcl
read_checkpoint 8_eco {SS FF}
setup_scenes

filler_placement $cfg(fill_cells)
global_connect
check_placement

extract_timing 9_final
report_stage 9_final
write_checkpoint 9_final

# The netlist leaves out the cells that only the layout needs
write_verilog -remove_cells [concat $cfg(tap_cell) $cfg(fill_cells)] $build_dir/9_final.v
