# rto_slice of release 1.4 in function mode
set rto_mode func
source [file join [file dirname [info script]] rto_slice_r14.sdc]
