# rto_slice in function mode
set rto_mode func
source [file join [file dirname [info script]] rto_slice.sdc]
