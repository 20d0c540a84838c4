# Slice outline, macro row, taps and pins

# Cell area, with every flop counted as its scan twin
set scan_twin [dict create {*}$cfg(scan_cell_map)]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFFHQN[^_]+)_(.*)$} $name -> base flavor] && [dict exists $scan_twin $base]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $cfg(utilization)}]

# Outline from the top's aspect: four slices, three channels and two strips across,
# two slices, the spine and the strips up
set margin_y [expr {$cfg(margin_south) + $cfg(margin_north)}]
set k [expr {$cfg(top_aspect) / 2.0}]
set b0 [expr {($cfg(top_aspect) * ($cfg(strip_south) + $cfg(strip_north) + $cfg(spine)) \
  - $cfg(strip_west) - $cfg(strip_east) - 3 * $cfg(channel)) / 4.0}]
set qb [expr {$b0 - $k * $margin_y}]
set qc [expr {-$b0 * $margin_y - $core_area}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4 * $k * $qc)) / (2 * $k)}]
set core_height [snap [expr {$die_height - $margin_y}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
# A later release keeps the outline of the first, whatever its netlist's area
if {[info exists cfg(core_size)]} {
  lassign $cfg(core_size) core_width core_height
}
set die_width [expr {$core_width + 2 * $cfg(margin_x)}]
set die_height [expr {$core_height + $margin_y}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

set core_x0 $cfg(margin_x)
set core_y0 $cfg(margin_south)
initialize_floorplan -site $cfg(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row along the south edge
# Ring banks take the west half and histogram banks the east half. The macros stand in back-to-back pairs,
# turned so that both pin edges of a pair face the channel between them.
proc bank_order {a b} {
  set ma [[$a getMaster] getName]
  set mb [[$b getMaster] getName]
  if {$ma ne $mb} {
    return [expr {$ma eq "fakeregfile_128x64" ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}
set macros [lsort -command bank_order $macros]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 macros, found [llength $macros]"
}

set macro_width 0.0
set east_width 0.0
foreach inst $macros index {0 1 2 3 4 5 6 7} {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_width [expr {$macro_width + $width}]
  if {$index >= 4} {
    set east_width [expr {$east_width + $width}]
  }
}
set pair_channel [expr {floor(($core_width - $macro_width) / 4.0 / $site_width) * $site_width}]

# The macros' pins stand on their M4 edge one M4 track pitch apart, so the row sits at the first height from the
# core edge up that puts them on the M4 tracks. The router finds no way into a pin between two tracks.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_step [expr {[lindex $m4_tracks 1] - $track_origin}]
set macro_y ""
foreach inst $macros {
  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set y [expr {round($core_y0 * $dbu)}]
  set y [expr {$y + (($track_origin - $y - $pin_y) % $track_step + $track_step) % $track_step}]
  if {$macro_y ne "" && $y != $macro_y} {
    error "floorplan: the macros' M4 pins need different row heights"
  }
  set macro_y $y
}
set macro_y [expr {$macro_y / double($dbu)}]

# The west half starts at the west edge and the east half ends at the east edge, so any spare width
# lies between the ring and histogram halves.
set x $core_x0
set index 0
foreach inst $macros {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {$index == 4} {
    set x [expr {$core_x0 + $core_width - $east_width - 2 * $pair_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $pair_channel}]
  }
  incr index
}
puts [format "floorplan: macro channels %.3f um, macro row at y = %.3f um" $pair_channel $macro_y]

# Collar registers
# Each macro's collar registers stand in the channel that its pins face, so that the compare logic between
# them and the macro's read data stays there. Left free, the placer put a collar's fail flag in the next
# channel, and the route between the two channels ran round the macros.
set halo_dbu [expr {round($cfg(macro_halo) * $dbu)}]
set channel_index 0
foreach {west east} $macros {
  set x0 [expr {[[$west getBBox] xMax] + $halo_dbu}]
  set x1 [expr {[[$east getBBox] xMin] - $halo_dbu}]
  set y0 [[$block getCoreArea] yMin]
  set y1 [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set region [odb::dbRegion_create $block channel_$channel_index]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region channel_$channel_index]
  set members 0
  foreach macro [list $west $east] {
    if {![regexp {^(.*\.u_collar\.)} [$macro getName] -> collar]} {
      error "floorplan: no collar around [$macro getName]"
    }
    foreach inst [$block getInsts] {
      if {[string first $collar [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "floorplan: channel $channel_index holds $members collar registers"
  incr channel_index
}

# Rows around the macros, taps
tapcell -distance $cfg(tap_distance) -tapcell_master $cfg(tap_cell) -endcap_master $cfg(tap_cell) \
  -halo_width_x $cfg(macro_halo) -halo_width_y $cfg(macro_halo)

# Pins on M5 along the north edge
# The groups share the edge in proportion to their size: records at the west end, expiries at the east end.
set grouped {}
set sizes {}
foreach group {pins_west pins_middle pins_east} {
  set ports($group) {}
  foreach name [match_ports $cfg($group)] {
    if {$name ni $grouped} {
      lappend ports($group) $name
      lappend grouped $name
    }
  }
  lappend sizes [llength $ports($group)]
}
check_pins_grouped $grouped

set total [llength $grouped]
set from $core_x0
foreach group {pins_west pins_middle pins_east} size $sizes {
  set to [expr {$from + $core_width * $size / double($total)}]
  place_pin_row $ports($group) north $cfg(pin_layer) $from $to
  set from $to
}
puts "floorplan: $total pins on the north edge"
