# Clocks and port delays of one mode's constraints: tclsh sdc_delays.tcl MODE.sdc
#
# The constraints are run as written, with the timer's commands replaced by recorders, so the budgets come from the
# committed files and not from a copy. A command that is neither recorded nor listed as ignored stops the run.

# Objects stand for their queries
proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {patterns} { return [list clocks $patterns] }
proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
proc get_pins {patterns} { return [list pins $patterns] }
proc all_inputs {} { return {ports *} }
proc all_outputs {} { return {ports *} }
proc all_registers {args} { return [list registers $args] }

# Settings with no effect on the port budgets
foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate set_max_delay
    set_false_path set_max_transition set_max_fanout set_max_capacitance set_propagated_clock} {
  proc $command {args} {}
}

# The sign-off's mean-arrival helper: budgets count from the mean clock arrival at the registers
rename source real_source
proc source {path} {
  if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
    proc ::at_mean_arrival {clock} { return [list -clock $clock -reference mean] }
    proc ::mean_clock_arrival {args} { return 0.0 }
    return
  }
  uplevel #0 [list real_source $path]
}

proc create_clock {args} {
  set name ""
  set period ""
  set rest {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -name { set name [lindex $args [incr index]] }
      -period { set period [lindex $args [incr index]] }
      -waveform { incr index }
      default { lappend rest [lindex $args $index] }
    }
  }
  set port [lindex $rest end 1]
  if {$name eq ""} {
    set name $port
  }
  puts "clock\t$name\t$period\t$port"
}

# File and line of the constraint's own statement, outside the constraints' procs
proc call_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || [file extension [dict get $frame file]] ne ".sdc"} {
      continue
    }
    if {![dict exists $frame proc] || [dict get $frame proc] eq "::source"} {
      return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return "-"
}

proc port_delay {kind arguments} {
  set clock ""
  set reference pin
  set sides {max min}
  set add 0
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference { set reference [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max { set sides max }
      -min { set sides min }
      -add_delay { set add 1 }
      -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {
        error "$kind: $word is not handled"
      }
      default { lappend values $word }
    }
  }
  lassign $values delay object
  if {[lindex $object 0] ne "ports"} {
    error "$kind on [lindex $object 0], not on ports"
  }
  foreach side $sides {
    puts "delay\t$kind\t$clock\t$reference\t$side\t$add\t$delay\t[call_site]\t[join [lindex $object 1] { }]"
  }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

cd [file dirname [lindex $argv 0]]
real_source [file tail [lindex $argv 0]]
