# Picture of the top's ECO: the cells of release 1.0 in grey, the telemetry's new cells and the spare groups marked

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach lef [split [string trim $::env(IMAGE_LEFS)]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The new cells of the telemetry, and the spares, by name
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach pattern {eco_* u_merge.rtx_*_tap* u_regs.u_reg_file.rtx_*} {
    select -type Inst -name $pattern -highlight 0
  }
  select -type Inst -name spare_* -highlight 1
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
