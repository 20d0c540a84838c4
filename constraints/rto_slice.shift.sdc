# rto_slice in scan shift
set rto_mode shift
source [file join [file dirname [info script]] rto_slice.sdc]
