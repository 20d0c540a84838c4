# Power of a level's final layout at one corner, for the leakage of its timing view

source [file dirname [info script]]/../../flow/kit.tcl
read_checkpoint 9_final $::env(CORNER)

# Leakage alone is taken from this report, so no activity is read and each cell's state is weighted by the timer's
# default probabilities
report_power -format json -digits 6 > $::env(HANDOFF_OUT)
