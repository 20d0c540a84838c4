# Release 1.3 settings, over those of the level

# Outline and pins stay those of release 1.2 at the chip
if {$design eq "rto_slice"} {
  set cfg(core_size) {116.532 88.830}
}
