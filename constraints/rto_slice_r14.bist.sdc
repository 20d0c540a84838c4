# rto_slice of release 1.4 in memory test mode
set rto_mode bist
source [file join [file dirname [info script]] rto_slice_r14.sdc]
