# Engine grid: rails and M5 straps in the strips, an M8/M9 mesh over everything, dropping onto the slices' pins

set slice_master [[ord::get_db] findMaster rto_slice]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_pitch [m8_pitch $slice_height]

# VDD crosses the middle line of the bottom row's slices; VSS lies half a pitch away
set first_vdd [expr {$cfg(strip_south) + $slice_height / 2.0 - $core_y0}]
set first_vdd [expr {$first_vdd - floor($first_vdd / $m8_pitch) * $m8_pitch}]
set m8_offset [expr {$first_vdd - $cfg(m8_width) / 2.0}]

# The grid takes a pitch only above two straps and their gaps, so VSS stands 2 nm short of half a pitch. The M8 to
# M9 cuts are spread to 0.114 um, since pdngen's default array breaks the deck's cut spacing there.
# The M5 to M8 stacks get the same treatment: pdngen's V6 cuts stand 34 nm apart where the deck wants 45, and under a
# 1.0 um M8 strap their M6 landing grew 0.98 um tall, over M6's 0.64 um limit. Cuts on a 0.078 um pitch, at most
# six rows of them, keep both within the rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $cfg(m5_width) -spacing $cfg(m5_spacing) \
  -pitch $cfg(m5_pitch) -offset [expr {$cfg(m5_pitch) / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $cfg(m8_width) -spacing [expr {$m8_pitch / 2.0 - $cfg(m8_width) - 0.002}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $cfg(m9_width) -spacing [expr {$cfg(m9_pitch) / 2.0 - $cfg(m9_width) - 0.002}] \
  -pitch $cfg(m9_pitch) -offset [expr {$cfg(m9_pitch) / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells rto_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
puts [format "pdn: M8 pitch %.4f um, first VDD strap %.4f um above the core" $m8_pitch $first_vdd]
