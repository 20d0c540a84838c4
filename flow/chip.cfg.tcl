# Floorplan facts that both levels use

# Top outline, um
set cfg(spine) 12.0
set cfg(channel) 10.0
set cfg(strip_west) 14.0
set cfg(strip_east) 14.0
set cfg(strip_south) 14.0
set cfg(strip_north) 0.0
set cfg(top_aspect) 2.5
set cfg(slices_per_row) 4

# Slice supply straps, one pair every 124 M5 tracks
set cfg(m5_width) 0.12
set cfg(m5_spacing) 0.072
set cfg(m5_pitch) 5.952

# Top supply mesh: M8 east-west over both rows, M9 north-south
set cfg(m8_width) 1.0
set cfg(m8_pitch_target) 10.8
set cfg(m9_width) 1.6
set cfg(m9_pitch) 32.0

# Setup repair: sizing and buffering on the cells that synthesis built
set cfg(repair_setup_options) {-skip_pin_swap}

# Modes timed together after the tree, the first one the main mode
set cfg(modes) {func shift bist}

# Cells
set cfg(site) asap7sc7p5t
set cfg(tap_cell) TAPCELL_ASAP7_75t_R
set cfg(tap_distance) 25
# Fill in every flavor, since a gap takes the threshold implant of the cells beside it
set cfg(fill_cells) {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend cfg(fill_cells) ${cell}_ASAP7_75t_$flavor
  }
}
set cfg(port_buffer) BUFx2_ASAP7_75t_R
set cfg(scan_cell_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cfg(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*}
