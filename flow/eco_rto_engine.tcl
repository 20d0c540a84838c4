# Release 1.1 at the top: retransmit port telemetry and spare cells on the final database of release 1.0
#
# No cell of release 1.0 moves or goes. The new registers and the logic that feeds only them come from the
# synthesized patch (flow/eco_patch.py), the read data and error decode of the register file get added terms, and
# new cells take the free sites nearest their loads.

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/scan_trace.tcl
source [file dirname [info script]]/spares.tcl
read_kit_libs {SS FF}
read_db $::env(START_DB)
setup_scenes
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $cfg(min_layer)-$cfg(max_layer) -clock $cfg(min_layer)-$cfg(max_layer)
foreach {layers adjustment} $cfg(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Cells of release 1.0
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# Margins of release 1.0 on its own parasitics
# A new load on a leaf makes the leaf's sinks clock a little later. A leaf whose sinks are within 40 ps of setup
# or 15 ps of hold counts as 30 um further away.
read_spef [file rootname $::env(START_DB)].spef
set leaf_tight [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set setup [get_property [sta::db_to_sta_pin [$inst findITerm QN]] slack_max]
  set capture [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
  set hold [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_min]
  if {min($setup, $capture) < 40 || $hold < 15} {
    dict set leaf_tight [[[$inst findITerm CLK] getNet] getName] 1
  }
}
puts "eco: [dict size $leaf_tight] clock leaves hold a sink within the margins"

remove_fillers
global_route -start_incremental

# Lookups
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

proc center_um {inst} {
  lassign [center $inst] x y
  list [expr {$x / 2.0 / $::dbu}] [expr {$y / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A net and the nets that buffers copy it to; each carries the same value
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $copies} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# The copy whose driver stands nearest a point
proc nearest_copy {net point} {
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL"} {
      continue
    }
    set here [distance [center_um [$driver getInst]] $point]
    if {$here < $best_distance} {
      set best $copy
      set best_distance $here
    }
  }
  return $best
}

# Nets whose pins change get new wires
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

set added {}
proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::added $inst
  return $inst
}

# Anchors
# The taps stand beside the rtx output register in the east strip, the rest beside the event counters.
proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [center_um $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: nothing matches $pattern"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set east_anchor [centroid {u_merge.rtx_valid*}]
set counter_anchor [centroid {u_regs.u_reg_file.sent_count*}]
puts [format "eco: anchors east %.1f %.1f, counters %.1f %.1f" {*}$east_anchor {*}$counter_anchor]

# Patch cells
# Flip-flops become their scan twins, registers keep their names, and gates and nets take an eco_ prefix.
set scan_twin [dict create]
foreach {plain scan} $cfg(scan_cell_map) {
  foreach flavor {R L SL} {
    dict set scan_twin ${plain}_ASAP7_75t_$flavor ${scan}_ASAP7_75t_$flavor
  }
}

set patch_nets [dict create]
set new_registers {}
set position [dict create]
set boundary_pins {}
foreach {name master connections} $eco_cells {
  if {[dict exists $scan_twin $master]} {
    set inst [new_inst [dict get $scan_twin $master] [db_name $name]]
    lappend new_registers $inst
    if {[string match u_merge.* $name]} {
      dict set position $inst $east_anchor
    } else {
      dict set position $inst $counter_anchor
    }
  } elseif {[string match DFF* $master]} {
    error "eco: no scan twin for $master"
  } else {
    set inst [new_inst $master eco_$name]
  }
  foreach {pin net} $connections {
    if {[dict exists $eco_boundary $net]} {
      lappend boundary_pins [list $inst $pin {*}[dict get $eco_boundary $net]]
      continue
    }
    if {![dict exists $patch_nets $net]} {
      dict set patch_nets $net [new_net eco_net_$net]
    }
    connect $inst $pin [dict get $patch_nets $net]
  }
}

# Boundary sources in the start database
proc boundary_net {kind source pin} {
  switch $kind {
    register -
    gate {
      set net [[[inst_named [db_name $source]] findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $source] getNet]
    }
    clock {
      return NULL
    }
    default {
      error "eco: boundary of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $kind $source $pin drives no net"
  }
  return $net
}

# Where each new cell pulls: its patch neighbours and the drivers of its boundary nets
set pulls [dict create]
foreach item $boundary_pins {
  lassign $item inst pin kind source source_pin
  set net [boundary_net $kind $source $source_pin]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      dict lappend pulls $inst [center_um [$driver getInst]]
    }
  }
}

# Read data and error terms
# The new addresses read as zero and answer with an error in release 1.0, so each read data bit gets an or-term and
# the error an and-term, built here from the held request and the register file's own flops. The core reset at the
# register file is rst_n in test mode and the reset flop otherwise, as in the patch.
proc register_q_n {name} {
  set inst [inst_named [db_name $name]]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name drives nothing"
  }
  return $net
}

proc port_net {name} {
  [$::block findBTerm $name] getNet
}

# Each term gate starts where it is used: the address decode beside the held address, the access and select logic
# beside the request synchronizer, each bit's and-or term beside the new counters, and its or-gate beside its
# response flop, so that one wire a bit runs to the response flops, half of which stand 120 um west.
set address_point [centroid {u_regs.u_apb_slave.request_address*}]
set access_point [centroid {u_regs.u_reg_file.u_request_sync.sync_out*}]
set reset_point [centroid {core_reset_flop_n*}]

proc gate {master name point args} {
  set inst [new_inst $master eco_term_$name]
  dict set ::position $inst $point
  set net [new_net eco_net_term_$name]
  foreach {pin source} $args {
    if {![string match eco_* [$source getName]]} {
      set source [nearest_copy $source $point]
    }
    connect $inst $pin $source
  }
  connect $inst [expr {[string match *TIE* $master] ? "L" : "Y"}] $net
  return $net
}

set lib_r _ASAP7_75t_R
set test_mode_n [gate NOR2x1$lib_r test_or_reset $reset_point A [port_net test_mode] B [register_q_n {core_reset_flop_n$_DFF_P_}]]
set running [gate AO21x1$lib_r running $reset_point A1 [port_net rst_n] A2 [port_net test_mode] B $test_mode_n]
set request_seen [gate INVx1$lib_r request_seen $access_point A [register_q_n {u_regs.u_reg_file.u_request_sync.sync_out$_DFF_P_}]]
set access [gate AND2x2$lib_r access $access_point A $request_seen B [register_q_n {u_regs.u_reg_file.acknowledge$_DFF_P_}]]

# Address bits 11:7, 5, 1 and 0 are low and bits 6 and 3 high at both 0x04C and 0x058
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [register_q_n "u_regs.u_apb_slave.request_address\[$bit\]\$_DFFE_PP_"]
}
set low_a [gate AND4x1$lib_r address_low_a $address_point A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8)]
set low_b [gate AND4x1$lib_r address_low_b $address_point A $address_n(7) B $address_n(5) C $address_n(1) D $address_n(0)]
set high_n [gate NOR2x1$lib_r address_high $address_point A $address_n(6) B $address_n(3)]
set block_hit [gate AND3x1$lib_r address_block $address_point A $low_a B $low_b C $high_n]
set taken [gate AND3x1$lib_r taken $access_point A $access B $running C $block_hit]
set write_n [register_q_n {u_regs.u_apb_slave.request_write$_DFFE_PP_}]
set read [gate AND2x2$lib_r read $access_point A $taken B $write_n]

# 0x04C has bit 4 low and bit 2 high, 0x058 the reverse
set bit2 [gate INVx1$lib_r address_bit2 $address_point A $address_n(2)]
set bit4 [gate INVx1$lib_r address_bit4 $address_point A $address_n(4)]
set held_select [gate AND3x1$lib_r held_select $access_point A $read B $address_n(4) C $bit2]
set age_select [gate AND3x1$lib_r age_select $access_point A $read B $bit4 C $address_n(2)]
set held_select_n [gate INVx2$lib_r held_select_n $access_point A $held_select]
set age_select_n [gate INVx2$lib_r age_select_n $access_point A $age_select]

proc response_flop {name} {
  inst_named [db_name "u_regs.u_reg_file.$name"]
}

# A new register by its RTL name, whatever cell suffix synthesis gave it
proc new_register {name} {
  set prefix "[db_name $name]\$"
  foreach inst $::new_registers {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "eco: no new register $name"
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [response_flop "response_rdata\[$bit\]\$_DFFE_PP_"]
  set old_data [[$flop findITerm D] getNet]
  set held_n [[[new_register "u_regs.u_reg_file.rtx_held_count\[$bit\]"] findITerm QN] getNet]
  if {$bit < 24} {
    set age_n [[[new_register "u_regs.u_reg_file.rtx_age_maximum\[$bit\]"] findITerm QN] getNet]
    set term [gate OAI22x1$lib_r read_term_$bit $counter_anchor A1 $held_select_n A2 $held_n B1 $age_select_n B2 $age_n]
  } else {
    set term [gate NOR2x1$lib_r read_term_$bit $counter_anchor A $held_select_n B $held_n]
  }
  set data [gate OR2x2$lib_r read_data_$bit [center_um $flop] A $old_data B $term]
  connect $flop D $data
}

set error_flop [response_flop {response_error$_DFFE_PP_}]
set old_error [[$error_flop findITerm D] getNet]
set new_address [gate XOR2x1$lib_r new_address $address_point A $address_n(4) B $address_n(2)]
set mapped_now [gate AND3x1$lib_r mapped_now $access_point A $taken B $new_address C $running]
set mapped_now_n [gate INVx1$lib_r mapped_now_n $access_point A $mapped_now]
connect $error_flop D [gate AND2x2$lib_r error [center_um $error_flop] A $old_error B $mapped_now_n]

# Positions
# Registers stand at their anchors. Every other new cell goes to the mean of what it connects: its new neighbours, and
# the driver of each net of release 1.0 that it reads.
set gates {}
foreach inst $added {
  if {![dict exists $position $inst]} {
    lappend gates $inst
    dict set position $inst $counter_anchor
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $gates {
    set points [expr {[dict exists $pulls $inst] ? [dict get $pulls $inst] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {![string match eco_* [$net getName]]} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [$driver getInst] ne $inst} {
          lappend points [center_um [$driver getInst]]
        }
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          lappend points [dict get $position $other_inst]
        } else {
          lappend points [center_um $other_inst]
        }
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set position $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}

# Legal sites for the new cells alone
set block_box [$block getCoreArea]
foreach inst $added {
  lassign [dict get $position $inst] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$block_box xMin], min([$block_box xMax] - $width, round($x * $dbu) - $width / 2))}]
  set y [expr {max([$block_box yMin], min([$block_box yMax] - $height, round($y * $dbu) - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# Boundary nets
# Each load takes the buffered copy of its source that stands nearest.
foreach item $boundary_pins {
  lassign $item inst pin kind source source_pin
  set net [boundary_net $kind $source $source_pin]
  if {$kind eq "clock"} {
    continue
  }
  connect $inst $pin [nearest_copy $net [center_um $inst]]
}

# Clock and scan enable
# The leaves of release 1.0 are near the clock slew limit of 60 ps at TT, so new flops never load one directly. Each
# group of up to twelve new flops that share a nearest leaf gets a clock buffer of its own among them, fed from that
# leaf, which then carries one pin more. A leaf counts only if its clock comes from clk through buffers alone, never
# behind a clock gate, so that the new flops see every edge. The flops take the scan enable of that leaf's flops.
proc ungated_leaf {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set iterm [$inst findITerm A]
  }
  return 0
}

proc leaf_cost {flop distance} {
  if {[dict exists $::leaf_tight [[[$flop findITerm CLK] getNet] getName]]} {
    return [expr {$distance + 30.0}]
  }
  return $distance
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]
      && [ungated_leaf [$inst findITerm CLK]]} {
    lappend leaf_flops [list $inst {*}[center_um $inst]]
  }
}

# The flop of release 1.0 on the cheapest ungated leaf for a point
proc leaf_flop_near {here} {
  set best ""
  set best_cost inf
  foreach item $::leaf_flops {
    lassign $item other x y
    set cost [leaf_cost $other [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]]
    if {$cost < $best_cost} {
      set best $other
      set best_cost $cost
    }
  }
  return $best
}

# Legal sites for a few new cells, with every other cell held
proc legalize_only {insts} {
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set clock_buffers {}
proc clock_buffer {name leaf_net point master} {
  set buffer [new_inst $master $name]
  set net [new_net eco_net_$name]
  $net setSigType CLOCK
  lassign $point x y
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  connect $buffer A $leaf_net
  connect $buffer Y $net
  lappend ::clock_buffers $buffer
  return $net
}

set by_leaf [dict create]
foreach flop $new_registers {
  set neighbour [leaf_flop_near [center_um $flop]]
  dict lappend by_leaf [[[$neighbour findITerm CLK] getNet] getName] [list $flop $neighbour]
}
set group 0
dict for {leaf_name members} $by_leaf {
  set members [lsort -command {apply {{a b} {
    expr {[lindex [center_um [lindex $a 0]] 0] < [lindex [center_um [lindex $b 0]] 0] ? -1 : 1}}}} $members]
  for {set first 0} {$first < [llength $members]} {incr first 12} {
    set chunk [lrange $members $first [expr {$first + 11}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $chunk {
      lassign [center_um [lindex $item 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set point [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
    set leaf_net [[[lindex $chunk 0 1] findITerm CLK] getNet]
    set net [clock_buffer eco_clock_$group $leaf_net $point BUFx4_ASAP7_75t_SL]
    foreach item $chunk {
      lassign $item flop neighbour
      connect $flop CLK $net
      connect $flop SE [[$neighbour findITerm SE] getNet]
    }
    incr group
  }
}
legalize_only $clock_buffers
puts "eco: [llength $new_registers] flops on $group clock buffers from [dict size $by_leaf] ungated leaves"

# Scan chains
# Each new flop goes in before the flop of a clk chain where it lengthens the chain least, and no chain passes 1,000
# flops. SDFH has only QN, so each one inverts the shifted data like the rest of the chain.
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set previous [dict create]
set chain_port [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    dict set previous $inst [scan_source $inst]
  }
}
proc chain_head {flop} {
  for {set steps 0} {$steps < 2000} {incr steps} {
    lassign [dict get $::previous $flop] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "flop"} {
      return ""
    }
    set flop $source
  }
  return ""
}
set chain_length [dict create]
set chain_of [dict create]
dict for {flop source} $previous {
  set head [chain_head $flop]
  dict set chain_of $flop $head
  dict incr chain_length $head
}
dict for {head length} $chain_length {
  puts "eco: chain $head holds $length flops"
}

foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set here [center_um $flop]
  set best ""
  set best_cost inf
  dict for {next source} $previous {
    set head [dict get $chain_of $next]
    if {$head eq "" || [clock_root [$next findITerm CLK]] ne "clk" || [dict get $chain_length $head] >= 1000} {
      continue
    }
    lassign $source kind before
    if {$kind ne "flop"} {
      continue
    }
    set cost [expr {[distance [center_um $before] $here] + [distance $here [center_um $next]] \
      - [distance [center_um $before] [center_um $next]]}]
    if {$cost < $best_cost} {
      set best $next
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no chain can take [$flop getName]"
  }
  set scan_net [[$best findITerm SI] getNet]
  connect $flop SI $scan_net
  set link [[$flop findITerm QN] getNet]
  if {$link eq "NULL"} {
    set link [new_net "eco_scan_[llength [dict keys $previous]]"]
    connect $flop QN $link
  }
  connect $best SI $link
  set head [dict get $chain_of $best]
  dict set previous $flop [dict get $previous $best]
  dict set previous $best [list flop $flop]
  dict set chain_of $flop $head
  dict incr chain_length $head
}
dict for {head length} $chain_length {
  puts "eco: chain $head now holds $length flops"
}

# Spare cells, beside the register file, the merge and the distributor first
foreach net [spares_add $block {u_regs/u_reg_file u_merge u_distributor}] {
  touch $net
}

# Each spare flop takes the nearest ungated leaf through a clock buffer of its own beside that leaf's nearest flop,
# so the leaf carries one pin more and the buffer drives the wire to the spare. Past 40 um of wire a BUFx2 leaves
# the spare's clock slew over the 60 ps bound at TT (69.5 ps over 81 um in group 22), so those get a BUFx4.
set spare_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_DFF_} [$inst getName] -> group]} {
    continue
  }
  set neighbour [leaf_flop_near [center_um $inst]]
  set reach [distance [center_um $inst] [center_um $neighbour]]
  set master BUFx2_ASAP7_75t_SL
  if {$reach > 40.0} {
    set master BUFx4_ASAP7_75t_SL
    puts [format "eco: spare group %s clocked over %.1f um, through a BUFx4" $group $reach]
  }
  set net [clock_buffer eco_spare_clock_$group [[$neighbour findITerm CLK] getNet] [center_um $neighbour] $master]
  $inst setDoNotTouch 0
  connect $inst CLK $net
  $inst setDoNotTouch 1
  lappend spare_buffers [lindex $clock_buffers end]
}
legalize_only $spare_buffers
puts "eco: [llength $spare_buffers] spare flops clocked through a buffer of their own"

# Timing of the new paths
# Timing of the new paths
# The port budgets count from the registers' mean clock arrival, which the new flops move, so the constraints are
# read again first.
global_connect
global_route -end_incremental
setup_scenes
estimate_parasitics -global_routing
report_stage 8_eco_placed

# The repairs work on the new nets and cells alone: every start cell and every net that was routed in release 1.0
# is untouchable for them, and the start cells stay locked while the new ones are placed.
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cfg(eco_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $cfg(eco_hold_margin)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
check_placement
report_stage 8_eco_repaired

# Every net whose pins changed is routed again
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
  -output_drc $build_dir/8_eco_drc.rpt -verbose 1

extract_timing 8_eco_routed
report_stage 8_eco_routed

# Hold on the extracted wires
# New loads on a leaf make its old sinks clock a little later, which can take the last picoseconds of hold from
# a path of release 1.0. Only the data nets of the ends that miss are opened for the repair, on the routed database.
proc hold_round {round} {
  global cfg block start_insts
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $cfg(eco_hold_margin)]
  puts "eco: hold round $round, [llength $ends] ends under $cfg(eco_hold_margin) ps"
  if {[llength $ends] == 0} {
    return 0
  }
  set opened {}
  foreach end $ends {
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net at hold end [get_full_name [get_property $end endpoint]]"
    }
    lappend opened [$iterm getNet]
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && $net ni $opened} {
      $net setDoNotTouch 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set before [llength [$block getInsts]]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $cfg(eco_hold_margin)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [string match spare_* [$inst getName]]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [lrange [$block getInsts] 0 end] {
    if {![dict exists $start_insts [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $cfg(min_layer) -top_routing_layer $cfg(max_layer) \
    -output_drc $::build_dir/8_eco_drc.rpt -verbose 1
  extract_timing 8_eco_hold$round
  report_stage 8_eco_hold$round
  return 1
}
for {set round 1} {$round <= 2 && [hold_round $round]} {incr round} {
}

set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr added_count
  }
}
puts "eco: $added_count cells added"
extract_timing 8_eco
report_stage 8_eco
write_checkpoint 8_eco
