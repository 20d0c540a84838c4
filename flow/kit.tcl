# Kit, views and checkpoints shared by every stage

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)

source [file dirname [info script]]/$design.cfg.tcl
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) in {1.3 1.4}} {
  source [file dirname [info script]]/r13.cfg.tcl
}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "1.4"} {
  source [file dirname [info script]]/r14.cfg.tcl
}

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

# Kit and macro libraries of one corner (SS, TT or FF). The kit ships two SIMPLE_RVT_FF files under one library
# name; we keep the one dated like the rest.
proc kit_libs {corner} {
  global platform_dir views_dir

  set libs {}
  foreach flavor {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
      if {![string match *_250407.* $lib]} {
        lappend libs $lib
      }
    }
  }
  lappend libs $views_dir/fakeregfile_128x64.lib $views_dir/fakeregfile_64x64.lib
  foreach lib $::cfg(extra_libs) {
    lappend libs [string map [list CORNER $corner] $lib]
  }
  return $libs
}

# One corner alone, or the slow and fast corners together for the scenes below
proc read_kit_libs {{corners SS}} {
  set read {}
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
}

proc read_checkpoint {stage {corners SS}} {
  read_kit_libs $corners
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
# Every mode at the slow and fast corners, as scenes named MODE_CORNER. Repair then sees hold in scan shift, which
# the function mode's case analysis hides. Behind the built tree the port budgets count from the registers' mean
# clock arrival, so the constraints are read again once it stands.
proc setup_scenes {{clock_tree_built 1}} {
  global platform_dir

  set ::clock_tree_built $clock_tree_built
  foreach mode $::cfg(modes) {
    read_sdc -mode $mode [string map [list .func. .$mode.] $::cfg(sdc)]
  }
  if {[llength [sta::scenes]] < 2} {
    foreach mode $::cfg(modes) {
      foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner]
      }
    }
  }
  if {$clock_tree_built} {
    foreach mode $::cfg(modes) {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::cfg(modes) 0]
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Outputs that the top times through a long route get a tighter budget than the slice's own while they are
# repaired. setup_scenes puts the slice's budgets back.
proc tighten_outputs {} {
  if {[llength $::cfg(tight_outputs)] == 0} {
    return
  }
  source /opt/signoff/sdc.tcl
  foreach mode {func bist} {
    set_mode $mode
    set period [get_property [get_clocks clk] period]
    set_output_delay {*}[at_mean_arrival clk] -max [expr {$::cfg(tight_output_share) * $period}] \
      [get_ports $::cfg(tight_outputs)]
  }
  set_mode [lindex $::cfg(modes) 0]
}

# One mode and corner behind the built tree, for the views
proc setup_clocked_timing {sdc} {
  set ::clock_tree_built 1
  setup_timing $sdc
  set_propagated_clock [all_clocks]
}

# Extracted parasitics into the timer, through a SPEF that every scene reads
proc extract_timing {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/$stage.spef
  write_spef $spef
  read_spef $spef
  # The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
  # read. Sign-off reads them after the parasitics, so from release 1.4 they are read again here.
  if {[info exists ::cfg(constraints_after_extraction)] && $::cfg(constraints_after_extraction)} {
    setup_scenes
  }
}

proc m8_pitch {slice_height} {
  set span [expr {$slice_height + $::cfg(spine)}]
  expr {$span / round($span / $::cfg(m8_pitch_target))}
}

# Paths, slack at each corner, clock and area of a stage, and a one-line summary in the log
proc report_stage {stage} {
  set report $::build_dir/$stage.rpt
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
  set summary {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [sta::worst_slack -max -scene $name]
    set hold [sta::worst_slack -min -scene $name]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    lappend summary [format "%s setup %.1f (TNS %.1f) hold %.1f (TNS %.1f)" $name $setup [expr {$tns * 1e12}] \
      $hold [expr {$hold_tns * 1e12}]]
  }
  if {[llength [all_clocks]] > 0 && [get_property [lindex [all_clocks] 0] is_propagated]} {
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
  }
  report_design_area >> $report
  set area [lindex [regexp -inline {Design area ([0-9.]+)} [exec tail -1 $report]] 1]
  puts "$stage: [join $summary {, }], area $area um2"
}
