# Power of one level at a layout stage, at TT on the activity of one instance (STAGE, SAIF, OUT)

source flow/kit.tcl

set stage $::env(STAGE)
set stage_db $build_dir/$stage.odb
if {![file exists $stage_db]} {
  puts "stage_power: no $stage_db"
  exit 1
}
read_kit_libs TT
read_db $stage_db
setup_timing
set_propagated_clock [all_clocks]

# Parasitics as the stage knows them
switch $stage {
  5_cts {
    estimate_parasitics -placement
  }
  6_groute {
    # The database keeps the stage's route guides, and the estimate reads them, so nothing is routed again
    estimate_parasitics -global_routing
  }
  9_final {
    read_spef $build_dir/$stage.spef
  }
  default {
    puts "stage_power: no parasitics for stage $stage"
    exit 1
  }
}

read_saif -scope $design $::env(SAIF)

# Every pin on a net must have its activity from the run
set annotation_file [file rootname $::env(OUT)]_annotation.txt
report_activity_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set missing 0
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {![string match */* $name] || [regexp {^(saif|unannotated|Annotated)} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [$pin net] ne "NULL"} {
    if {$missing < 5} {
      puts "stage_power: no activity for $name"
    }
    incr missing
  }
}
close $handle
if {$missing > 0} {
  puts "stage_power: $missing pins on a net without activity"
  exit 1
}

# Groups of the report, in watts
set report_file [file rootname $::env(OUT)].rpt
report_power -digits 6 > $report_file
set handle [open $report_file]
set report [read $handle]
close $handle
puts $report

set table [open $::env(OUT) w]
puts $table "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set groups 0
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
      -> group internal switching leakage total]} {
    puts $table [join [list $group $internal $switching $leakage $total] \t]
    incr groups
  }
}
close $table
if {$groups != 6} {
  puts "stage_power: the report holds $groups of its 6 groups"
  exit 1
}
puts "stage_power: $design at $stage, [llength [get_cells *]] instances"
