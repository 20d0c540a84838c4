# Balance of the top's port registers against the slices' registers, on the routed and extracted top
#
# The specification (Clocks) bounds the skew between a top register at a slice port and the slice registers at the
# other end: 50 ps at SS and 30 ps at FF. A slice register is clocked at the arrival on the slice's clock pin plus
# the slice's own insertion delay, which its timing view gives by the pin's slew (max_clock_tree_path at SS,
# min_clock_tree_path at FF). The tree builder balances the top's gated and ungated branches only coarsely, and
# behind the slices' clock gates of release 1.3 the ungated port registers of the register file, time base and
# distributor came up to 68 ps before the slices' registers. Estimates before routing put them within 5 ps, so the
# balance is made here, on the extracted layout: each leaf net's early port registers get a delay cell ahead of
# their clock pins, stage by stage, while the same registers stay inside the bound on their late side at both
# corners. Registers that are late are reported and left as they are.
#
# cfg(port_balance): {ss_limit ff_limit aim_share delay_cell max_stages}, times in ps. A register is moved while its
# early side lies beyond aim_share of the limit and no stage would push its late side beyond that share.
#
# The timer is loaded with both corners: a pin's late arrival is the slow corner's and its early arrival the fast
# corner's, which are the two that the bounds name.

proc balance_table {liberty kind} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set templates {}
  foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {index_1\("([^"]*)"\)} $body -> index]} {
      dict set templates $name [split $index ,]
    }
  }
  if {![regexp -indices {pin\("?clk"?\)\s*\{} $text clk_pin]} {
    error "port balance: no clk pin in $liberty"
  }
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp -start [lindex $clk_pin 1] $pattern $text -> template values] || ![dict exists $templates $template]} {
    error "port balance: no $kind table on clk in $liberty"
  }
  list [dict get $templates $template] [split $values ,]
}

proc balance_lookup {table slew} {
  lassign $table index values
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  if {$slew >= [lindex $index end]} {
    return [lindex $values end]
  }
  for {set upper 1} {[lindex $index $upper] < $slew} {incr upper} {}
  set low [lindex $index [expr {$upper - 1}]]
  set share [expr {($slew - $low) / ([lindex $index $upper] - $low)}]
  expr {[lindex $values [expr {$upper - 1}]] + $share * ([lindex $values $upper] - [lindex $values [expr {$upper - 1}]])}
}

# Clock of each slice's registers at both corners: {late early}
proc balance_slices {views} {
  set late_table [balance_table $views/rto_slice_SS.lib max_clock_tree_path]
  set early_table [balance_table $views/rto_slice_FF.lib min_clock_tree_path]
  set slices {}
  foreach slice [get_cells -filter "ref_name == rto_slice" *] {
    set pin [get_pins [get_full_name $slice]/clk]
    set late [expr {[get_property $pin arrival_max_rise] + [balance_lookup $late_table [get_property $pin slew_max]]}]
    set early [expr {[get_property $pin arrival_min_rise] + [balance_lookup $early_table [get_property $pin slew_min]]}]
    dict set slices [get_full_name $slice] [list $late $early]
  }
  if {[dict size $slices] != 8} {
    error "port balance: [dict size $slices] slices, not 8"
  }
  return $slices
}

# Top registers at the slices' ports in function mode: register name -> slices that it talks to. A clock gate's
# enable is checked at the gate, and the ports' own paths are left out, as the project's port skew check does.
proc balance_registers {} {
  set_mode func
  set registers {}
  foreach slice [get_cells -filter "ref_name == rto_slice" *] {
    set name [get_full_name $slice]
    foreach {paths end} [list \
        [find_timing_paths -to [get_pins -filter "direction == input" $name/*] -group_path_count 100000 \
          -endpoint_path_count 1] startpoint \
        [find_timing_paths -from [get_pins -filter "direction == output" $name/*] -group_path_count 100000 \
          -endpoint_path_count 1] endpoint] {
      foreach path $paths {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set reference [get_property $cell ref_name]
        if {$reference eq "rto_slice" || [string match ICG* $reference]} {
          continue
        }
        if {[llength [get_pins -of_objects $cell -filter "is_clock"]] != 1} {
          continue
        }
        set register [get_full_name $cell]
        if {![dict exists $registers $register] || $name ni [dict get $registers $register]} {
          dict lappend registers $register $name
        }
      }
    }
  }
  return $registers
}

# Skews of a register against the slices it talks to, top minus slice: {late_low late_high early_low early_high}
proc balance_skews {register names slices} {
  set clock [get_pins -of_objects [get_cells $register] -filter "is_clock"]
  set late [get_property $clock arrival_max_rise]
  set early [get_property $clock arrival_min_rise]
  set late_skews {}
  set early_skews {}
  foreach name $names {
    lassign [dict get $slices $name] slice_late slice_early
    lappend late_skews [expr {$late - $slice_late}]
    lappend early_skews [expr {$early - $slice_early}]
  }
  list [tcl::mathfunc::min {*}$late_skews] [tcl::mathfunc::max {*}$late_skews] \
    [tcl::mathfunc::min {*}$early_skews] [tcl::mathfunc::max {*}$early_skews]
}

proc balance_summary {label registers slices} {
  set worst {0 ""}
  set bounds {1e9 -1e9 1e9 -1e9}
  dict for {register names} $registers {
    lassign [balance_skews $register $names $slices] late_low late_high early_low early_high
    lassign $bounds low_late high_late low_early high_early
    set bounds [list [expr {min($low_late, $late_low)}] [expr {max($high_late, $late_high)}] \
      [expr {min($low_early, $early_low)}] [expr {max($high_early, $early_high)}]]
  }
  lassign $bounds low_late high_late low_early high_early
  puts [format "port balance %s: %d registers, skew at SS %.1f to %.1f ps, at FF %.1f to %.1f ps" $label \
    [dict size $registers] $low_late $high_late $low_early $high_early]
  return $bounds
}

proc port_balance {} {
  global cfg
  lassign $cfg(port_balance) ss_limit ff_limit aim_share delay_cell max_stages
  set ss_aim [expr {$aim_share * $ss_limit}]
  set ff_aim [expr {$aim_share * $ff_limit}]
  set slices [balance_slices $::env(SLICE_VIEWS)]
  dict for {name clocks} $slices {
    puts [format "port balance: %s registers at %.1f ps (SS), %.1f ps (FF)" $name {*}$clocks]
  }
  set registers [balance_registers]
  balance_summary before $registers $slices

  # A stage's delay is read on the first group that gets one, and taken as the step for the others
  set step_late ""
  set step_early ""
  set added 0
  for {set stage 1} {$stage <= $max_stages} {incr stage} {
    set groups {}
    set held 0
    dict for {register names} $registers {
      lassign [balance_skews $register $names $slices] late_low late_high early_low early_high
      if {$late_low >= -$ss_aim && $early_low >= -$ff_aim} {
        continue
      }
      if {$step_late ne "" && ($late_high + $step_late > $ss_aim || $early_high + $step_early > $ff_aim)} {
        incr held
        continue
      }
      set clock [get_pins -of_objects [get_cells $register] -filter "is_clock"]
      dict lappend groups [get_full_name [get_nets -of_objects $clock]] $clock
    }
    if {[dict size $groups] == 0} {
      puts "port balance: stage $stage, no register to move ($held held by their late side)"
      break
    }
    set index 0
    dict for {net pins} $groups {
      set probe [lindex $pins 0]
      set before_late [get_property $probe arrival_max_rise]
      set before_early [get_property $probe arrival_min_rise]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name port_balance_${stage}_$index \
        -net_name port_balance_${stage}_$index]
      incr index
      if {$step_late eq ""} {
        set step_late [expr {[get_property $probe arrival_max_rise] - $before_late}]
        set step_early [expr {[get_property $probe arrival_min_rise] - $before_early}]
        puts [format "port balance: a %s stage adds %.1f ps at SS and %.1f ps at FF" $delay_cell $step_late $step_early]
      }

      # A stage's delay grows with its load, so each group is read again and taken back where a register's late
      # side has gone past the aim.
      set over ""
      foreach pin $pins {
        set register [get_full_name [get_property $pin instance]]
        lassign [balance_skews $register [dict get $registers $register] $slices] late_low late_high early_low early_high
        if {$late_high > $ss_aim || $early_high > $ff_aim} {
          set over [format "%s at %.1f ps at SS and %.1f ps at FF" $register $late_high $early_high]
          break
        }
      }
      if {$over ne ""} {
        remove_buffers [list [get_full_name $buffer]]
        incr held
        puts "port balance: stage $stage, $net taken back, $over"
        continue
      }
      incr added
    }
    puts "port balance: stage $stage, [dict size $groups] leaf groups delayed ($held held by their late side)"
  }
  set bounds [balance_summary after $registers $slices]
  puts "port balance: $added delay cells"
  return $added
}
