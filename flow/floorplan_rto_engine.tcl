# Engine outline, two rows of slices about the spine, rows and taps in the strips, pins

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rto_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    set slice($index) $inst
    lappend slices $index
  }
}
if {[lsort -integer $slices] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected u_slice_0 to u_slice_7, found [llength $slices] slices"
}
set slice_master [$slice(0) getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set columns $cfg(slices_per_row)
if {[llength $cfg(channels)] != $columns - 1} {
  error "floorplan: [llength $cfg(channels)] channel widths for $columns columns"
}

# West edge of a column of slices
proc column_x {column} {
  global cfg slice_width
  return [expr {$cfg(strip_west) + $column * $slice_width + [tcl::mathop::+ 0 {*}[lrange $cfg(channels) 0 $column-1]]}]
}

set die_width [expr {[column_x $columns] + $cfg(strip_east)}]
set die_height [expr {$cfg(strip_south) + 2 * $slice_height + $cfg(spine) + $cfg(strip_north)}]
set die_width [snap $die_width $site_width]
set die_height [expr {$cfg(margin_south) + [snap [expr {$die_height - $cfg(margin_south)}] $row_height]}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

# The rows start above the south pins and end at the die's top, where the top row of slices stands.
set core_y0 $cfg(margin_south)
set core_height [expr {$die_height - $core_y0}]
initialize_floorplan -site $cfg(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_y0 $die_width [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices: bottom row west to east in R0, top row mirrored about the spine so that slice i faces slice i+4
# Each column starts on an M5 track, since the slice's pins stand on its own M5 tracks and the top's wires reach
# them only on the same grid. Mirroring about the x axis keeps them there.
set bottom_y $cfg(strip_south)
set top_y [expr {$cfg(strip_south) + $slice_height + $cfg(spine)}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set track_step [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
for {set column 0} {$column < $columns} {incr column} {
  set x [snap [column_x $column] $track_step]
  place_macro -macro_name [$slice($column) getName] -location [list $x $bottom_y] -orientation R0 -exact
  place_macro -macro_name [$slice([expr {$column + $columns}]) getName] -location [list $x $top_y] \
    -orientation MX -exact
}
foreach index $slices {
  $slice($index) setPlacementStatus FIRM
}

tapcell -distance $cfg(tap_distance) -tapcell_master $cfg(tap_cell) -endcap_master $cfg(tap_cell) \
  -halo_width_x $cfg(slice_halo) -halo_width_y $cfg(slice_halo)

# Spine
# The spine carries the broadcasts and the expiry buses between the two rows of slice pins. Left open, the placer
# filled it with the merge queues, whose pins then competed with about 390 wires passing on M2 to M6. A soft
# blockage keeps the placer out and still lets repair put repeaters there.
set spine_y0 [expr {$cfg(strip_south) + $slice_height}]
set spine [odb::dbBlockage_create $block [expr {round($cfg(strip_west) * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
  [expr {round(($die_width - $cfg(strip_east)) * $dbu)}] [expr {round(($spine_y0 + $cfg(spine)) * $dbu)}]]
$spine setSoft

# Channel mouths
# Where a channel meets the spine, the wires that cross the spine and the expiry buses that turn down to the merge
# queues meet the slices' corner pins. Cells kept out of the first few microns of each channel leave those tracks to
# the wires.
for {set column 1} {$column < $columns} {incr column} {
  set x0 [expr {[column_x $column] - [lindex $cfg(channels) $column-1]}]
  set x1 [column_x $column]
  set mouth [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
    [expr {round(($spine_y0 - $cfg(channel_mouth)) * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round(($spine_y0 + $cfg(spine) + $cfg(channel_mouth)) * $dbu)}]]
  $mouth setSoft
}

# Ends of the west and east strips
# Above and below the record pins' boxes the strips hold no registers of their own, and at 833 ps the placer drew a
# merge queue into the east one, beside the request registers. A soft blockage keeps the queues in their channel, as
# the plan has them, and still lets repair put repeaters there.
if {[info exists cfg(strip_ends_blocked)] && $cfg(strip_ends_blocked)} {
  set ends_y0 [expr {$cfg(strip_south) + $slice_height + $cfg(spine) / 2.0 - $die_height / 4.0}]
  set ends_y1 [expr {$cfg(strip_south) + $slice_height + $cfg(spine) / 2.0 + $die_height / 4.0}]
  foreach {x0 x1} [list 0 $cfg(strip_west) [expr {$die_width - $cfg(strip_east)}] $die_width] {
    foreach {y0 y1} [list $core_y0 $ends_y0 $ends_y1 $die_height] {
      set ends [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      $ends setSoft
    }
  }
}

# Strips
# The distributor and time base stand in the west strip, the merge's request registers in the east strip, and the
# APB slave, crossing and BIST control in the south strip. Only registers keep their module's name after
# synthesis, so a strip holds registers and the placer brings their logic along. The merge's queues stay free:
# packed into the east strip, their read muxes missed by 460 ps. The west and east boxes span the record pins
# about the spine, and the south box lies under the middle channel, where the test and APB pins stand.
set spine_middle [expr {$cfg(strip_south) + $slice_height + $cfg(spine) / 2.0}]
set reach [expr {$die_height / 4.0}]
set middle_x [expr {$die_width / 2.0}]
set strip_box(west) [list 0 [expr {$spine_middle - $reach}] $cfg(strip_west) [expr {$spine_middle + $reach}]]
set strip_box(east) [list [expr {$die_width - $cfg(strip_east)}] [expr {$spine_middle - $reach}] \
  $die_width [expr {$spine_middle + $reach}]]
set strip_box(south) [list [expr {$middle_x - $slice_width}] $core_y0 [expr {$middle_x + $slice_width}] \
  $cfg(strip_south)]
foreach {strip patterns} $cfg(strip_modules) {
  set region [odb::dbRegion_create $block ${strip}_strip]
  lassign $strip_box($strip) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${strip}_strip]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: $members registers in the $strip strip"

  # The placer keeps cells that are not in a strip's group out of its box, so a strip's registers also take the
  # logic that feeds them alone. Without it that logic piled up at the ends of the box, around the register
  # nearest to it, and overflowed the routing there.
  if {$strip in $cfg(strip_cones)} {
    set cone 0
    set added 1
    while {$added > 0} {
      set added 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
          continue
        }
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              incr loads
              if {[[$load getInst] getGroup] ne $group} {
                set inside 0
              }
            }
          }
        }
        if {$loads > 0 && $inside} {
          $group addInst $inst
          incr added
          incr cone
        }
      }
    }
    puts "floorplan: $cone cells of logic join them"
  }
}

# Pins
set grouped {}
foreach group {pins_west pins_east pins_south_middle} {
  set ports($group) [match_ports $cfg($group)]
  lappend grouped {*}$ports($group)
}

# The chains through the slices come first, one run of segments for each column of slices
set own_count 0
foreach {clock count} $cfg(scan_clock_chains) {
  incr own_count $count
}
set segments [expr {([llength [match_ports {scan_in*}]] - $own_count) / $columns}]
for {set column 0} {$column < $columns} {incr column} {
  set ports(chains_$column) {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    set chain [expr {$column * $segments + $segment}]
    lappend ports(chains_$column) "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend grouped {*}$ports(chains_$column)
}

# The stitch cuts the top's clk flops into chains from west to east: the first chain's pins stand under the west
# strip and the last one's under the east strip, and the others join the APB pins in the middle.
set own_chains {}
foreach name [match_ports {scan_in* scan_out*}] {
  if {$name ni $grouped} {
    regexp {\[(\d+)\]} $name -> chain
    lappend own_chains $chain
  }
}
set own_chains [lsort -integer -unique $own_chains]
set clk_chains [lindex $cfg(scan_clock_chains) 1]
set index 0
foreach chain $own_chains {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  lappend grouped {*}$pair
  if {$index == 0} {
    set ports(own_west) $pair
  } elseif {$index == $clk_chains - 1} {
    set ports(own_east) $pair
  } else {
    lappend ports(pins_south_middle) {*}$pair
  }
  incr index
}
check_pins_grouped $grouped

# clk enters at the middle of the south edge
set others [lsearch -all -inline -not -exact $ports(pins_south_middle) clk]
set half_count [expr {[llength $others] / 2}]
set ports(pins_south_middle) [concat [lrange $others 0 [expr {$half_count - 1}]] clk [lrange $others $half_count end]]

# Records and requests centre on the spine over half the die's height
place_pin_row $ports(pins_west) west $cfg(west_layer) [expr {$spine_middle - $reach}] [expr {$spine_middle + $reach}]
place_pin_row $ports(pins_east) east $cfg(east_layer) [expr {$spine_middle - $reach}] [expr {$spine_middle + $reach}]

# South edge: each column's chains under its slices, away from the middle channel, which takes the APB and test pins
for {set column 0} {$column < $columns} {incr column} {
  set x [column_x $column]
  if {$column < $columns / 2} {
    place_pin_row $ports(chains_$column) south $cfg(south_layer) $x [expr {$x + $slice_width * 0.8}]
  } else {
    place_pin_row $ports(chains_$column) south $cfg(south_layer) [expr {$x + $slice_width * 0.2}] \
      [expr {$x + $slice_width}]
  }
}
set middle_x0 [expr {[column_x [expr {$columns / 2 - 1}]] + $slice_width * 0.8}]
set middle_x1 [expr {[column_x [expr {$columns / 2}]] + $slice_width * 0.2}]
place_pin_row $ports(pins_south_middle) south $cfg(south_layer) $middle_x0 $middle_x1
place_pin_row $ports(own_west) south $cfg(south_layer) 1.0 [expr {$cfg(strip_west) - 1.0}]
place_pin_row $ports(own_east) south $cfg(south_layer) [expr {$die_width - $cfg(strip_east) + 1.0}] \
  [expr {$die_width - 1.0}]
puts "floorplan: [llength $grouped] pins"
