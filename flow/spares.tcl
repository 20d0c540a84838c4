# Spare cell groups, added to a routed level or at placement

# One group: kind in the cell names, master, count
set spare_mix {
  NAND2 NAND2x1_ASAP7_75t_R 2
  NOR2 NOR2x1_ASAP7_75t_R 2
  INV INVx1_ASAP7_75t_R 2
  BUF BUFx2_ASAP7_75t_R 1
  AOI21 AOI21x1_ASAP7_75t_R 1
  OAI21 OAI21x1_ASAP7_75t_R 1
  AO22 AO22x1_ASAP7_75t_R 1
  XOR2 XOR2x1_ASAP7_75t_R 1
  DFF DFFHQNx1_ASAP7_75t_R 1
  TIELO TIELOx1_ASAP7_75t_R 1
  TIEHI TIEHIx1_ASAP7_75t_R 1
}

# Distances in um. A group is planned closer than the reach to the cells it serves, since legalizing spreads its
# cells around the target.
set spare_reach 50.0
set spare_spread 6.0
set spare_bin 4.0
# A target needs this many times a group's area free in the bins around it
set spare_room 3.0
set spare_rounds 4

# Cells that need a group: standard cells of the level other than tap, fill, decap, tie and spare cells
proc spare_served {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_TIELOW CORE_TIEHIGH}
    && ![string match spare_* [$inst getName]]}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_served_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    if {[spare_served $inst]} {
      lappend points [concat [spare_centre $inst] [list $inst]]
    }
  }
  return $points
}

# Soft placement blockages (the top's spine and channel mouths)
proc spare_keepouts {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Targets beside named logic
# Names are flat with the hierarchy kept in them, joined by a dot or a slash. The target is the module's cell
# nearest to the centroid of its cells that has room for a group, so that it lies among them even where the module
# wraps round a macro.
proc spare_module_targets {block points modules keepouts} {
  set free [spare_free_area $block]
  set need [expr {$::spare_room * [spare_group_area]}]
  set targets {}
  foreach module $modules {
    set prefix "[string map {/ .} $module]."
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y inst
      if {[string first $prefix [string map {/ .} [$inst getName]]] == 0} {
        lappend members $point
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $members] == 0} {
      error "spares: no cell of $module in the level"
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance 1e30
    foreach point $members {
      lassign $point x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance && ![spare_inside $x $y $keepouts] && [spare_room $free $x $y] >= $need} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no cell of $module has room for a group beside it outside the soft blockages"
    }
    puts "spares: target beside $module ([llength $members] cells)"
    lappend targets $best
  }
  return $targets
}

# Free row area in each bin, um2, once fill is out
# The routed levels count blocks and macros against the rows beside them. At placement they are left out, because
# the rows stop at their halos, and a channel bin that takes a slice's area never has room for a group.
set spare_count_blocks 1

proc spare_free_area {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($::spare_bin * $dbu)}]
  set free [dict create]
  foreach row [$block getRows] {
    spare_add_area free [$row getBBox] $bin [expr {1.0 / $dbu / $dbu}]
  }
  foreach inst [$block getInsts] {
    if {$::spare_count_blocks || ![[$inst getMaster] isBlock]} {
      spare_add_area free [$inst getBBox] $bin [expr {-1.0 / $dbu / $dbu}]
    }
  }
  return $free
}

# Free area in the bin of a point and the eight around it
proc spare_room {free x y} {
  set bin [expr {round($::spare_bin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set i [expr {$x / $bin}]
  set j [expr {$y / $bin}]
  set room 0.0
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $free $key]} {
        set room [expr {$room + [dict get $free $key]}]
      }
    }
  }
  return $room
}

proc spare_add_area {name box bin scale} {
  upvar $name areas
  for {set i [expr {[$box xMin] / $bin}]} {$i * $bin < [$box xMax]} {incr i} {
    set x0 [expr {max([$box xMin], $i * $bin)}]
    set x1 [expr {min([$box xMax], ($i + 1) * $bin)}]
    for {set j [expr {[$box yMin] / $bin}]} {$j * $bin < [$box yMax]} {incr j} {
      set y0 [expr {max([$box yMin], $j * $bin)}]
      set y1 [expr {min([$box yMax], ($j + 1) * $bin)}]
      dict set areas $i,$j [expr {([dict exists $areas $i,$j] ? [dict get $areas $i,$j] : 0.0) \
        + $scale * ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}

proc spare_group_area {} {
  set area 0.0
  foreach {kind master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

# Greedy cover of the cells that no group serves yet
# The cells go into bins, and each bin keeps the box of its cells. A candidate target is the centroid of a bin,
# and it covers a bin when every corner of that box lies within the planned reach. Candidates in a soft blockage are
# taken only for cells that no candidate outside one can cover: at the top, the spine's repeaters lie up to 60 um
# from the strips and channels.
proc spare_cover_targets {block all_points uncovered keepouts {chosen {}} {tried {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($::spare_bin * $dbu)}]
  set reach [expr {($::spare_reach - $::spare_spread) * $dbu}]
  set free [spare_free_area $block]
  set need [expr {$::spare_room * [spare_group_area]}]

  set candidates {}
  foreach point $all_points {
    lassign $point x y
    dict lappend cells "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y]
  }
  dict for {key members} $cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    if {[spare_room $free $x $y] >= $need && $key ni $tried} {
      lappend candidates [list $x $y [spare_inside $x $y $keepouts]]
    }
  }

  set bins [dict create]
  foreach point $uncovered {
    lassign $point x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count x0 y0 x1 y1
      dict set bins $key [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
        [expr {max($y1, $y)}]]
    } else {
      dict set bins $key [list 1 $x $y $x $y]
    }
  }

  # Bins that each candidate covers
  set covers {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set covered {}
    dict for {key value} $bins {
      lassign $value count x0 y0 x1 y1
      if {max(abs($x0 - $cx), abs($x1 - $cx)) + max(abs($y0 - $cy), abs($y1 - $cy)) <= $reach} {
        lappend covered $key
      }
    }
    lappend covers $covered
  }

  foreach target $chosen {
    lassign $target cx cy
    dict for {key value} $bins {
      lassign $value count x0 y0 x1 y1
      if {max(abs($x0 - $cx), abs($x1 - $cx)) + max(abs($y0 - $cy), abs($y1 - $cy)) <= $reach} {
        dict unset bins $key
      }
    }
  }

  set targets {}
  foreach inside {0 1} {
    while {[dict size $bins] > 0} {
      set best -1
      set best_count 0
      set index 0
      foreach candidate $candidates covered $covers {
        if {[lindex $candidate 2] == $inside} {
          set count 0
          foreach key $covered {
            if {[dict exists $bins $key]} {
              incr count [lindex [dict get $bins $key] 0]
            }
          }
          if {$count > $best_count} {
            set best $index
            set best_count $count
          }
        }
        incr index
      }
      if {$best < 0} {
        break
      }
      lappend targets [lrange [lindex $candidates $best] 0 1]
      foreach key [lindex $covers $best] {
        dict unset bins $key
      }
    }
  }

  # A bin whose cells have no room beside them, such as a lone repeater in a full channel, takes the nearest free
  # bin that still reaches it, outside the soft blockages where one does
  foreach inside {0 1} {
    dict for {key value} $bins {
      if {![dict exists $bins $key]} {
        continue
      }
      lassign $value count x0 y0 x1 y1
      set best ""
      dict for {free_key area} $free {
        lassign [split $free_key ,] i j
        set cx [expr {$i * $bin + $bin / 2}]
        set cy [expr {$j * $bin + $bin / 2}]
        set distance [expr {max(abs($x0 - $cx), abs($x1 - $cx)) + max(abs($y0 - $cy), abs($y1 - $cy))}]
        if {$distance <= $reach && [spare_inside $cx $cy $keepouts] == $inside && "$i,$j" ni $tried
            && [spare_room $free $cx $cy] >= $need && ($best eq "" || $distance < $best_distance)} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        puts [format "spares: free room %.1f um from a bin of %d cells that no cell's bin reaches" \
          [expr {$best_distance / double($dbu)}] $count]
        lappend targets $best
        foreach {other other_value} $bins {
          lassign $other_value other_count ox0 oy0 ox1 oy1
          lassign $best cx cy
          if {max(abs($ox0 - $cx), abs($ox1 - $cx)) + max(abs($oy0 - $cy), abs($oy1 - $cy)) <= $reach} {
            dict unset bins $other
          }
        }
      }
    }
  }
  if {[dict size $bins] > 0} {
    error "spares: [dict size $bins] bins of cells out of reach of any target"
  }
  return $targets
}

# One group's cells, stacked at the target for the legalizer
proc spare_create {block group x y} {
  set db [ord::get_db]
  set insts {}
  foreach {kind master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend insts $inst
    }
  }

  # A target in a region's box puts the group in that region, since the legalizer keeps every other cell out of it
  foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach inst $insts {
          $region_group addInst $inst
        }
        puts "spare group $group: in region [$region getName]"
      }
    }
  }

  # Every input on the low tie, the flop's data pin too; its clock is joined once it has its site
  set tie [$block findInst spare_${group}_TIELO_0]
  set net [odb::dbNet_create $block spare_${group}_tielo]
  [$tie findITerm L] connect $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
  }
  return $insts
}

# Legal sites for the new cells alone
# Every other instance is locked for the legalizer and gets its own status back after. The legalizer does not see
# soft blockages, so those that hold no target of this batch become hard ones while it runs.
proc spare_legalize {block insts targets} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $moving [$inst getName]] && $status in {PLACED SUGGESTED}} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }

  set temporary {}
  foreach box [spare_keepouts $block] {
    set open 0
    foreach target $targets {
      if {[spare_inside {*}$target [list $box]]} {
        set open 1
      }
    }
    if {!$open} {
      lappend temporary [odb::dbBlockage_create $block {*}$box]
    }
  }

  detailed_placement

  foreach blockage $temporary {
    odb::dbBlockage_destroy $blockage
  }
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# Group members by group number
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Distance from each served cell to the group that serves it best
# The largest Manhattan distance to any member is, for each of the four sign pairs (sx, sy), sx * x + sy * y plus
# the largest -sx * xi - sy * yi over the members, so a group reduces to four numbers.
proc spare_coverage {block points} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::spare_reach * $dbu}]
  set signs {{1 1} {1 -1} {-1 1} {-1 -1}}
  set complete {}
  dict for {group insts} [spare_groups $block] {
    set kinds {}
    foreach inst $insts {
      regexp {^spare_\d+_([A-Z0-9]+)_} [$inst getName] -> kind
      dict incr kinds $kind
    }
    set whole 1
    foreach {kind master count} $::spare_mix {
      if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
        set whole 0
      }
    }
    if {!$whole} {
      continue
    }
    set extremes {}
    foreach sign $signs {
      lassign $sign sx sy
      set largest -1e30
      foreach inst $insts {
        lassign [spare_centre $inst] x y
        set largest [expr {max($largest, -$sx * $x - $sy * $y)}]
      }
      lappend extremes $largest
    }
    lappend complete $extremes
  }

  set worst 0
  set worst_inst ""
  set uncovered {}
  foreach point $points {
    lassign $point x y inst
    set best 1e30
    foreach extremes $complete {
      lassign $extremes a b c d
      set distance [expr {max($x + $y + $a, $x - $y + $b, -$x + $y + $c, -$x - $y + $d)}]
      set best [expr {min($best, $distance)}]
    }
    if {$best > $worst} {
      set worst $best
      set worst_inst $inst
    }
    if {$best > $reach} {
      lappend uncovered $point
    }
  }
  list [llength $complete] [expr {$worst / double($dbu)}] $worst_inst $uncovered
}

# Leaves of the clock tree
# A leaf is a clock net driven by a buffer or inverter whose loads are all flip-flop clock pins: never a macro's or
# a hardened block's clock pin, nor a clock gate. Each comes with a flag for a clock gate above it, and nets whose
# path from the port inverts are left out.
proc spare_clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                && ![string match ICG* [$master getName]]} {
        incr loads
      } else {
        set loads -1
        break
      }
    }
    if {$driver eq "" || $loads <= 0 || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set trace [spare_clock_trace [$driver getInst]]
    if {$trace ne ""} {
      lappend leaves [list $net $trace]
    }
  }
  return $leaves
}

# Whether a clock gate stands between a tree buffer and the port: 1 or 0, or empty where the path inverts or ends
# elsewhere
proc spare_clock_trace {inst} {
  set gated 0
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2 == 0 ? $gated : ""}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Each spare flop's clock pin joins the nearest ungated leaf, or the nearest gated one where the level has no other
proc spare_clocks {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves [spare_clock_leaves $block]
  if {[llength $leaves] == 0} {
    error "spares: no leaf net of the clock tree found"
  }
  set pins {}
  foreach leaf $leaves {
    set places {}
    foreach iterm [[lindex $leaf 0] getITerms] {
      lappend places [spare_centre [$iterm getInst]]
    }
    lappend pins $places
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_DFF_} [$inst getName] -> group]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set best ""
    foreach leaf $leaves places $pins {
      lassign $leaf net gated
      set distance 1e30
      foreach place $places {
        lassign $place px py
        set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
      }
      if {$best eq "" || $gated < [lindex $best 1] || ($gated == [lindex $best 1] && $distance < [lindex $best 2])} {
        set best [list $net $gated $distance]
      }
    }
    lassign $best net gated distance
    [$inst findITerm CLK] connect $net
    lappend touched $net
    puts [format "spare group %s: clock from %s, %.1f um away%s" $group [$net getName] \
      [expr {$distance / double($dbu)}] [expr {$gated ? ", behind a clock gate" : ""}]]
  }
  return [lsort -unique $touched]
}

# Groups beside the named modules, then more until every served cell has a complete group within reach. Returns
# the nets whose wires must be routed again: the low tie nets and the clock leaves that took a flop.
proc spares_add {block modules} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($::spare_bin * $dbu)}]
  remove_fillers

  set points [spare_served_points $block]
  set keepouts [spare_keepouts $block]
  set targets [spare_module_targets $block $points $modules $keepouts]
  set targets [concat $targets [spare_cover_targets $block $points $points $keepouts $targets]]
  set tried {}
  set group 0
  set added {}
  for {set round 1} {[llength $targets] > 0} {incr round} {
    if {$round > $::spare_rounds} {
      error "spares: cells still out of reach after $::spare_rounds rounds"
    }

    # Targets in a soft blockage go in a batch of their own, which alone may use that blockage
    foreach inside {0 1} {
      set batch {}
      set insts {}
      set members [dict create]
      foreach target $targets {
        lassign $target x y
        if {[spare_inside $x $y $keepouts] != $inside} {
          continue
        }
        lappend batch $target
        lappend tried "[expr {$x / $bin}],[expr {$y / $bin}]"
        dict set members $group [spare_create $block $group $x $y]
        set insts [concat $insts [dict get $members $group]]
        puts [format "spare group %d: target (%.1f, %.1f) um%s" $group [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}] [expr {$inside ? ", in a soft blockage" : ""}]]
        incr group
      }
      if {[llength $insts] == 0} {
        continue
      }
      spare_legalize $block $insts $batch
      set added [concat $added $insts]
      foreach target $batch {number group_insts} $members {
        lassign $target x y
        set spread 0
        foreach inst $group_insts {
          lassign [spare_centre $inst] cx cy
          set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
        }
        puts [format "spare group %d: cells within %.1f um of the target" $number [expr {$spread / double($dbu)}]]
      }
    }

    lassign [spare_coverage $block $points] groups worst worst_inst uncovered
    set targets {}
    if {[llength $uncovered] > 0} {
      puts "spares: round $round leaves [llength $uncovered] cells out of reach"
      set targets [spare_cover_targets $block $points $uncovered $keepouts {} $tried]
    }
  }

  set touched [spare_clocks $block]
  foreach inst $added {
    if {[string match *_TIELO_* [$inst getName]]} {
      lappend touched [[$inst findITerm L] getNet]
    }
  }
  global_connect
  check_placement

  # Steps that size or remove unloaded cells would take the spares away
  foreach inst $added {
    $inst setDoNotTouch 1
  }

  puts [format "spares: %d groups, %d cells, worst distance %.1f um" $groups [llength $added] $worst]
  puts "spares: worst served cell [$worst_inst getName]"
  return $touched
}

# Points along the rows, a bin apart
# Repair, the tree and the hold buffers add cells after the groups are placed, wherever a row has room (at the top
# along the spine), so the cover is planned for every row as well as for the cells placed so far.
proc spare_row_points {block} {
  set step [expr {round($::spare_bin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [expr {[$box xMin] + min($step, [$box xMax] - [$box xMin]) / 2}]
    for {set x $first} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x $y ""]
    }
  }
  return $points
}

# Groups at placement
# From release 1.3 the groups go in after global placement and ahead of the scan stitch, so the group's flop is a
# scan flop that the stitch puts on a chain like any other, and the tree builder takes it from the clock port's net.
# The modules with a group beside them are those of the release 1.1 ECO.
set spare_modules {
  rto_slice {u_ring u_head_scanner u_quantile}
  rto_engine {u_regs/u_reg_file u_merge u_distributor}
}

proc spares_place {block design} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # The scan flop takes the plain flop's place in the mix
  set mix {}
  foreach {kind master count} $::spare_mix {
    if {$kind eq "DFF"} {
      lassign {SDFF SDFHx1_ASAP7_75t_R} kind master
    }
    lappend mix $kind $master $count
  }
  set ::spare_mix $mix
  set ::spare_count_blocks 0

  # Global placement leaves a few cells over the blocks and macros, where no row is, and the legalizer moves them
  # to the rows around, which the row points stand for
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cells {}
  foreach point [spare_served_points $block] {
    if {![spare_inside {*}[lrange $point 0 1] $blocks]} {
      lappend cells $point
    }
  }

  # Groups, legalized among the cells as global placement left them, in rounds until every cell and row point has
  # one within reach
  set bin [expr {round($::spare_bin * $dbu)}]
  set points [concat $cells [spare_row_points $block]]
  set keepouts [spare_keepouts $block]
  set targets [spare_module_targets $block $cells [dict get $::spare_modules $design] $keepouts]
  set targets [concat $targets [spare_cover_targets $block $points $points $keepouts $targets]]
  set tried {}
  set group 0
  set added {}
  for {set round 1} {[llength $targets] > 0} {incr round} {
    if {$round > $::spare_rounds} {
      error "spares: cells or row points still out of reach after $::spare_rounds rounds"
    }
    set insts {}
    set members [dict create]
    foreach target $targets {
      lassign $target x y
      lappend tried "[expr {$x / $bin}],[expr {$y / $bin}]"
      dict set members $group [spare_create $block $group $x $y]
      set insts [concat $insts [dict get $members $group]]
      puts [format "spare group %d: target (%.1f, %.1f) um%s" $group [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {[spare_inside $x $y $keepouts] ? ", in a soft blockage" : ""}]]
      incr group
    }
    spare_legalize $block $insts $targets
    set added [concat $added $insts]
    foreach target $targets {number group_insts} $members {
      lassign $target x y
      set spread 0
      foreach inst $group_insts {
        lassign [spare_centre $inst] cx cy
        set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
      }
      puts [format "spare group %d: cells within %.1f um of the target" $number [expr {$spread / double($dbu)}]]
    }

    set uncovered [lindex [spare_coverage $block $points] 3]
    set targets {}
    if {[llength $uncovered] > 0} {
      puts "spares: round $round leaves [llength $uncovered] cells or row points out of reach"
      set targets [spare_cover_targets $block $points $uncovered $keepouts {} $tried]
    }
  }

  # Every spare keeps the site it has now. Left free, the later steps of the stage drew flops up to 36 um from their
  # groups towards chain neighbours far away, and sized up flops whose chain wire was long. Repair leaves the size
  # of a fixed cell as it is.
  foreach inst $added {
    $inst setPlacementStatus FIRM
  }

  # Scan flop pins: D stays on the low tie, SI is left for the stitch
  set clock_port [lindex $::cfg(scan_clock_chains) 0]
  set clock [[$block findBTerm $clock_port] getNet]
  set scan_enable [$block findNet scan_en]
  if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: no net on the $clock_port port or no scan_en net"
  }
  set flops 0
  foreach inst $added {
    if {![string match *_SDFF_* [$inst getName]]} {
      continue
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock
    incr flops
  }
  global_connect

  # Repair would size or remove the unloaded cells. The flops go without dont_touch, since the stitch and the tree
  # builder connect their pins, which a dont_touch instance refuses.
  foreach inst $added {
    if {![string match *_SDFF_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }

  lassign [spare_coverage $block $cells] groups worst worst_inst
  puts [format "spares: %d groups, %d cells, %d scan flops on %s, worst distance %.1f um" $groups \
    [llength $added] $flops $clock_port $worst]
  puts "spares: worst served cell [$worst_inst getName]"
}

# A spare scan flop's scan enable moves to the leaf of the scan enable tree nearest to it. Placed with the groups, it
# hangs on scan_en itself, which after the port buffer and repair is the root of that tree: on the 1.3 slice that
# left eight spares across the die on the port's own BUFx2, at 0.404 ns of slew at SS. Any net that drives a
# functional scan flop's SE carries scan_en in its own sense, so the spare takes the net of the nearest such flop.
proc spares_join_scan_enable {block} {
  set spares {}
  set flops {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match spare_*_SDFF_* [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend flops [list {*}[$inst getLocation] [$iterm getNet]]
    }
  }
  set worst 0
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set root [[$spare findITerm SE] getNet]
    set best ""
    set best_distance 1e30
    foreach flop $flops {
      lassign $flop fx fy net
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$net ne $root && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no scan enable leaf for [$spare getName]"
    }
    [$spare findITerm SE] disconnect
    [$spare findITerm SE] connect $best
    set worst [expr {max($worst, $best_distance)}]
  }
  puts [format "spares: %d scan flops take the nearest scan enable leaf, at most %.1f um away" [llength $spares] \
    [expr {$worst / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
