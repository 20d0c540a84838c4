# Floorplan: outline, macros, rows and taps, pins

source [file dirname [info script]]/kit.tcl
read_kit
read_verilog $cfg(netlist)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site {}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $cfg(site)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Ports matching any of the patterns, in bus order
proc match_ports {patterns} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $name
        break
      }
    }
  }
  return [lsort -dictionary $ports]
}

# Spreads pins evenly over the tracks of a layer along one die edge, between two coordinates along that edge
proc place_pin_row {names side layer from to} {
  global block dbu cfg
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $from && $position <= $to} {
      lappend usable $position
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {[llength $usable] / ($count + 1)}]
  if {$step < 2} {
    error "floorplan: $count pins do not fit between $from and $to um on the $side edge"
  }
  set length $cfg(pin_length)
  switch $side {
    north {set fixed [expr {[$die yMax] / double($dbu) - $length / 2.0}]}
    south {set fixed [expr {[$die yMin] / double($dbu) + $length / 2.0}]}
    east {set fixed [expr {[$die xMax] / double($dbu) - $length / 2.0}]}
    west {set fixed [expr {[$die xMin] / double($dbu) + $length / 2.0}]}
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set slot $step
  foreach name $names {
    set along [lindex $usable $slot]
    if {$side in {north south}} {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size [list $length $width]
    }
    incr slot $step
  }
}

# Every signal port must be in a pin group
proc check_pins_grouped {grouped} {
  set unplaced {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "floorplan: ports in no pin group: $unplaced"
  }
}

source [file dirname [info script]]/floorplan_$design.tcl

write_checkpoint 1_floorplan
