# One mode's constraints as the timer reads them on the final layout, written out without the sign-off's helper

source [file dirname [info script]]/../../flow/kit.tcl
set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_CONSTRAINTS)/[string map [list .func. .$mode.] [file tail $cfg(sdc)]]
read_checkpoint 9_final SS

# Behind the built tree the port budgets take the register nearest the mean clock arrival as their reference pin
set ::clock_tree_built 1
setup_timing $source
set_propagated_clock [all_clocks]
read_spef $build_dir/9_final.spef

set out $::env(HANDOFF_OUT)
write_sdc $out.new
set channel [open $out.new]
set body [read $channel]
close $channel
set channel [open $out w]
puts $channel "# $design in $mode mode, read from $source on the final layout at SS and written by make handoff"
puts -nonewline $channel $body
close $channel
file delete $out.new
