# Picture of the top's metal-only change: the spare cells taken into use and the routed nets of the change, over the
# cells of release 1.1, in a window round the spare groups used and the register file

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

set used {}
set handle [open $::env(IMAGE_USED)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend used [string trim $line]
  }
}
close $handle
set nets {}
foreach list [split [string trim $::env(IMAGE_NETS)]] {
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend nets [string trim $line]
    }
  }
  close $handle
}

# Used spares in bright green, the other spares in yellow, the change's nets in dark green
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 1
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 5
  }
  gui::zoom_to {*}$::env(IMAGE_WINDOW)
  save_image -resolution $::env(IMAGE_RESOLUTION) -area $::env(IMAGE_WINDOW) $::env(IMAGE_PNG)
}
gui::show $view false
