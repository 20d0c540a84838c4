# Holds a placed level and the flow's settings to the floorplan and scan targets
#
# Each item prints PASS or FAIL with its figure. A case file (CHECK_CASE) may change the settings or the layout
# before the checks, which is how the project shows that the check fails on a bad input.

source flow/kit.tcl
source flow/scan_trace.tcl
read_checkpoint 4_place
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {item ok detail} {
  if {$ok} {
    puts "PASS $item $detail"
    incr ::passed
  } else {
    puts "FAIL $item $detail"
    incr ::failed
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Targets
set target_utilization 0.52
set utilization_tolerance 0.03
set max_channel 12.0
set max_chain 1000
set slice_layer M5
set engine_layer M7
set engine_supply_layer M9

set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
set top_layer [expr {$design eq "rto_slice" ? $slice_layer : $engine_layer}]
set layers_ok [expr {$cfg(max_layer) eq $top_layer}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_top [expr {$design eq "rto_slice" ? $slice_layer : $engine_supply_layer}]
set supply_ok 1
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
      if {$layer ne "" && [$layer getRoutingLevel] > [[$tech findLayer $supply_top] getRoutingLevel]} {
        set supply_ok 0
      }
    }
  }
}
result layers [expr {$layers_ok && [llength $high_pins] == 0 && $supply_ok}] \
  "signals on $cfg(min_layer)-$cfg(max_layer), target top $top_layer, [llength $high_pins] pins above it, supply up to $supply_top: [expr {$supply_ok ? "yes" : "no"}]"

# Keep-outs: no cell closer to a macro than its halo
set halo [expr {$design eq "rto_slice" ? $cfg(macro_halo) : $cfg(slice_halo)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
set halo_dbu [expr {round(($halo - 0.001) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu
        && [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      if {![is_physical $inst]} {
        incr intruders
      }
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells within [format %.2f $halo] um of a macro"

# Ports of a pin group, by the patterns of the flow's settings
proc ports_of {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc pin_side {name} {
  set bterm [$::block findBTerm $name]
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
  }
  return none
}

proc pin_layer {name} {
  foreach bpin [[$::block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

if {$design eq "rto_slice"} {
  # Utilization at the start: cells and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  result utilization [expr {$cfg(utilization) == $target_utilization
      && abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "setting %.2f, placed %.3f of %.1f um2, target %.2f within %.2f" $cfg(utilization) $utilization \
      $core_area $target_utilization $utilization_tolerance]

  # Pins: every signal pin on the spine edge on M5, records west of the rest, expiries east of it
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[pin_side $name] ne "north" || [pin_layer $name] ne $cfg(pin_layer)} {
      lappend wrong $name
    }
  }
  set west [lmap name [ports_of $cfg(pins_west)] {pin_x $name}]
  set east [lmap name [ports_of $cfg(pins_east)] {pin_x $name}]
  set middle [lmap name [ports_of $cfg(pins_middle)] {pin_x $name}]
  set order_ok [expr {[tcl::mathfunc::max {*}$west] < [tcl::mathfunc::min {*}$middle]
      && [tcl::mathfunc::max {*}$middle] < [tcl::mathfunc::min {*}$east]}]
  result pins [expr {[llength $wrong] == 0 && $order_ok}] \
    "[llength $wrong] pins off the north edge or off $cfg(pin_layer), records west and expiries east: [expr {$order_ok ? "yes" : "no"}]"

  # Macros: one row flush with the core's south edge, ring banks west of histogram banks, each pin edge facing
  # a channel of rows
  set row_ok 1
  set west_of_hist 1
  set facing 0
  set max_ring_x 0
  set min_hist_x [$die xMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] != [$core yMin]} {
      set row_ok 0
    }
    if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
      set max_ring_x [expr {max($max_ring_x, [$box xMax])}]
    } else {
      set min_hist_x [expr {min($min_hist_x, [$box xMin])}]
    }
    # The pins stand on the master's left edge, which MY turns to the east
    set orient [$macro getOrient]
    if {$orient ni {R0 MY MX R180}} {
      continue
    }
    set pins_east [expr {$orient in {MY R180}}]
    set probe_x [expr {$pins_east ? [$box xMax] + round(($halo + 0.5) * $dbu) : [$box xMin] - round(($halo + 0.5) * $dbu)}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$probe_x >= [$row_box xMin] && $probe_x <= [$row_box xMax]
          && $probe_y >= [$row_box yMin] && $probe_y <= [$row_box yMax]} {
        incr facing
        break
      }
    }
  }
  set west_of_hist [expr {$max_ring_x <= $min_hist_x}]
  result macros [expr {[llength $macros] == 8 && $row_ok && $west_of_hist && $facing == [llength $macros]}] \
    "[llength $macros] macros, flush with the south core edge: [expr {$row_ok ? "yes" : "no"}], rings west of histograms: [expr {$west_of_hist ? "yes" : "no"}], $facing pin edges facing a channel"
} else {
  # Outline: about 2.5 to 1, long side east-west
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($aspect - $cfg(top_aspect)) <= 0.1}] \
    [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

  # Slices: bottom row 0 to 3 west to east in R0, top row 4 to 7 mirrored, slice i facing slice i+4
  set slices_ok 1
  set channels {}
  for {set column 0} {$column < $cfg(slices_per_row)} {incr column} {
    set bottom [$block findInst "u_slice_$column"]
    set top [$block findInst "u_slice_[expr {$column + $cfg(slices_per_row)}]"]
    if {$bottom eq "NULL" || $top eq "NULL"} {
      set slices_ok 0
      continue
    }
    if {[$bottom getOrient] ne "R0" || [$top getOrient] ne "MX"
        || [[$bottom getBBox] xMin] != [[$top getBBox] xMin]
        || [[$bottom getBBox] yMax] > [[$top getBBox] yMin]} {
      set slices_ok 0
    }
    if {$column == 0} {
      set spine [um [expr {[[$top getBBox] yMin] - [[$bottom getBBox] yMax]}]]
    } else {
      set west_slice [$block findInst "u_slice_[expr {$column - 1}]"]
      lappend channels [um [expr {[[$bottom getBBox] xMin] - [[$west_slice getBBox] xMax]}]]
    }
  }
  set widest [tcl::mathfunc::max $spine {*}$channels]
  result slices $slices_ok "bottom row R0 west to east, top row MX over it"
  result channels [expr {$widest <= $max_channel}] \
    "channels [join [lmap width $channels {format %.1f $width}] {, }] um, spine [format %.1f $spine] um, at most $max_channel"

  # Merge queues: most of them in the channel between the last two columns, where the expiry buses come down from
  # the spine, and none in the west or east strip
  set last [expr {$cfg(slices_per_row) - 1}]
  set channel_x0 [[[$block findInst "u_slice_[expr {$last - 1}]"] getBBox] xMax]
  set channel_x1 [[[$block findInst "u_slice_$last"] getBBox] xMin]
  set strip_x0 [expr {round($cfg(strip_west) * $dbu)}]
  set strip_x1 [expr {[$die xMax] - round($cfg(strip_east) * $dbu)}]
  set queues 0
  set in_channel 0
  set in_strips 0
  foreach inst [$block getInsts] {
    if {![string match u_merge.g_queue* [$inst getName]]} {
      continue
    }
    incr queues
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $channel_x0 && $x <= $channel_x1} {
      incr in_channel
    }
    if {$x < $strip_x0 || $x > $strip_x1} {
      incr in_strips
    }
  }
  result merge [expr {$queues > 0 && 2 * $in_channel > $queues && $in_strips == 0}] \
    "$in_channel of $queues queue cells in the channel between u_slice_[expr {$last - 1}] and u_slice_$last, $in_strips in the west or east strip"

  # Pins: records west, requests east, the rest south
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [pin_side $name]
    if {[llength [ports_of $cfg(pins_west)]] && $name in [ports_of $cfg(pins_west)]} {
      set expected west
    } elseif {$name in [ports_of $cfg(pins_east)]} {
      set expected east
    } else {
      set expected south
    }
    if {$side ne $expected} {
      lappend wrong "$name:$side"
    }
  }
  result pins [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
}

# Scan chains: from each scan_in through SI and QN to its scan_out, through any buffers repair put in between
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc follow {net} {
  # Returns the flops whose SI the net reaches, and whether it reaches a scan_out port
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend flops $inst
      }
    }
  }
  list $flops $ports
}

set lengths {}
set chain_errors {}
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    lassign [follow $net] flops ports
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_errors "chain $index forks or stops after $length flops"
      break
    }
    if {[llength $ports]} {
      set ended [lindex $ports 0]
      break
    }
    set flop [lindex $flops 0]
    if {[[$flop getMaster] isBlock]} {
      # A chain that enters a slice is counted by the slice's own check
      set ended slice
      break
    }
    if {[dict exists $on_chain [$flop getId]]} {
      lappend chain_errors "[$flop getName] on two chains"
      break
    }
    dict set on_chain [$flop getId] 1
    lappend clocks [clock_root [$flop findITerm CLK]]
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended eq ""} {
    lappend chain_errors "chain $index reaches no scan_out"
    continue
  }
  if {$ended eq "slice"} {
    continue
  }
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_errors "chain $index ends at $ended"
  }
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend chain_errors "chain $index mixes [lsort -unique $clocks]"
  }
  if {$last ne "" && [samples_other_domain $last [lindex $clocks end]]} {
    lappend chain_errors "chain $index ends on [$last getName], a first synchronizer stage"
  }
  lappend lengths $length
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set unchained [expr {$flops - [dict size $on_chain]}]
if {$design eq "rto_slice"} {
  # A chain joins one segment of a bottom-row slice with the same segment of the facing slice
  set longest [expr {2 * [tcl::mathfunc::max {*}$lengths]}]
  set equal [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
} else {
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set equal 1
}
result chains [expr {[llength $chain_errors] == 0 && $unchained == 0 && $longest <= $max_chain && $equal}] \
  "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, longest chain $longest (at most $max_chain), [expr {$equal ? "equal" : "unequal"}] segments, $unchained flops on no chain[expr {[llength $chain_errors] ? ", [lrange $chain_errors 0 2]" : ""}]"

puts "check_floorplan: $design, $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
