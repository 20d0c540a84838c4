# Clock tree, then timing repair against the port budgets that follow it

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_trace.tcl
read_checkpoint 4_place {SS FF}
setup_scenes 0

set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
set_dont_use $cfg(dont_use)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Macro clock pins off the tree
# Left on, the SRAMs get a branch of their own that arrives well before the registers around them. We take their
# clock pins off and hang each macro on the register leaf nearest to its pins once the tree stands.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $cfg(detached_clock_pins) {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend detached $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $detached] macros off the tree"

if {$cfg(clock_trunk)} {
  source [file dirname [info script]]/clock_trunk.tcl
} else {
  clock_tree_synthesis -buf_list $cfg(clock_buffers) -root_buf $cfg(clock_root_buffer) \
    -max_skew $cfg(clock_max_skew) -max_slew $cfg(clock_max_slew)
}

# Leaves of the register tree: buffers and inverters that drive flop clock pins with no clock gate above them
proc ungated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![dict exists $leaves $leaf] && [regexp {^(BUF|INV|CKINV)} [[$leaf getMaster] getName]] \
      && [ungated [$leaf findITerm A]]} {
    dict set leaves $leaf [$driver getNet]
  }
}

# Supply straps that reach the rows: M5 straps over a macro or its halo cross no rail
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set straps {VDD {} VSS {}}
if {[dict size $detached] > 0} {
  set halo [expr {round($cfg(macro_halo) * $dbu)}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set over_macro 0
        foreach inst [dict keys $detached] {
          set bbox [$inst getBBox]
          if {$x > [$bbox xMin] - $halo && $x < [$bbox xMax] + $halo} {
            set over_macro 1
          }
        }
        if {!$over_macro} {
          dict lappend straps $net_name [list $x [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# Centre of the strap pair nearest to x whose straps both pass height y
proc nearest_strap_pair {straps x y} {
  set best ""
  foreach strap [dict get $straps VDD] {
    lassign $strap vdd_x y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set vss_x ""
    foreach other [dict get $straps VSS] {
      lassign $other other_x other_y0 other_y1
      if {$y >= $other_y0 && $y <= $other_y1 && ($vss_x eq "" || abs($other_x - $vdd_x) < abs($vss_x - $vdd_x))} {
        set vss_x $other_x
      }
    }
    if {$vss_x eq ""} {
      continue
    }
    set centre [expr {($vdd_x + $vss_x) / 2}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

# Each macro gets a leaf buffer of its own, fed from the net of the nearest register leaf. Its two clock pins load as
# much as a full leaf, so hanging them on an existing leaf made that leaf's registers and the macro 60 ps late, and a
# copy of the leaf's small buffer left the macro 25 ps behind its registers. The largest tree buffer drives them.
# These buffers draw the most current of any cell in the slice. Beside the macro pins, at the end of a channel, the
# first one fed its 45 uA through 4.2 um of 18 nm rail and dropped 7.4 mV, so each stands across the strap pair
# nearest to its macro's pins instead, a few um further from them.
set macro_buffer [[ord::get_db] findMaster [lindex $cfg(clock_buffers) end]]
set buffer_width [$macro_buffer getWidth]
set index 0
dict for {inst iterms} $detached {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict keys $leaves] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin_x $x
  set strap_x [nearest_strap_pair $straps $x $y]
  if {$strap_x ne ""} {
    set x [expr {$strap_x - $buffer_width / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a buffer beside %s, %.1f um away, %.1f um from its pins" [$inst getName] \
    [$best getName] [expr {$best_distance / double($dbu)}] [expr {abs($x + $buffer_width / 2 - $pin_x) / double($dbu)}]]
  incr index
}
# Later clock for named registers
# cfg(clock_delay_sinks) gives a pattern of register names, a buffer and a number of stages. Each leaf net's pins of
# those registers get that many buffers in series ahead of them, so their clock comes later than the tree's.
if {[info exists cfg(clock_delay_sinks)]} {
  lassign $cfg(clock_delay_sinks) pattern delay_cell stages
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [get_pins [$inst getName]/CLK]
    }
  }
  set index 0
  dict for {net pins} $groups {
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name clock_delay_$index -net_name clock_delay_$index
      incr index
    }
  }
  puts "cts: [dict size $groups] leaf nets of $pattern behind $stages $delay_cell each"
}

global_connect
detailed_placement

# Port budgets follow the tree from here on
setup_scenes
estimate_parasitics -placement
report_stage 5_cts_tree
if {$cfg(clock_trunk)} {
  foreach cell [get_cells * -filter "ref_name == rto_slice"] {
    set pin [get_pins [get_full_name $cell]/$cfg(clock_trunk_port)]
    puts [format "cts: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  report_clock_latency -clock [get_clocks $cfg(clock_trunk_port)]
}

tighten_outputs
repair_timing -setup {*}$cfg(repair_setup_options) -setup_margin $cfg(setup_margin)
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
check_placement
setup_scenes

estimate_parasitics -placement
report_stage 5_cts
write_checkpoint 5_cts
