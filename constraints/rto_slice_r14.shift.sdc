# rto_slice of release 1.4 in scan shift
set rto_mode shift
source [file join [file dirname [info script]] rto_slice_r14.sdc]
