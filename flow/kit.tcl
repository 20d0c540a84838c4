# Kit, views and checkpoints shared by every stage

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)

source [file dirname [info script]]/$design.cfg.tcl

proc read_kit {} {
  read_kit_lefs
  read_kit_libs
}

proc read_kit_lefs {} {
  global platform_dir

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach lef $::cfg(extra_lefs) {
    read_lef $lef
  }
}

proc read_kit_libs {} {
  global platform_dir views_dir

  foreach flavor {RVT LVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $views_dir/fakeregfile_128x64.lib
  read_liberty $views_dir/fakeregfile_64x64.lib
  foreach lib $::cfg(extra_libs) {
    read_liberty $lib
  }
}

proc read_checkpoint {stage} {
  read_kit_libs
  read_db $::build_dir/$stage.odb
}

proc write_checkpoint {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Timing at SS; the constraints carry the derates
# The platform prices clock wires at 51 ohm/um, while the clock will route on M5 at 19, so we take M5's values.
proc setup_timing {{sdc ""}} {
  global platform_dir

  read_sdc [expr {$sdc eq "" ? $::cfg(sdc) : $sdc}]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Pitch of the top's M8 straps of one net. It divides the slice height plus the spine, so that VDD crosses the
# middle line of every slice in both rows, and the pin sites of a slice and of its mirror are the same.
proc m8_pitch {slice_height} {
  set span [expr {$slice_height + $::cfg(spine)}]
  expr {$span / round($span / $::cfg(m8_pitch_target))}
}

proc report_stage {stage} {
  set report $::build_dir/$stage.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report
  puts "$stage: [join [lrange [split [string trim [exec tail -3 $report]] \n] 0 1] {, }]"
}
