# rto_engine in scan shift
set rto_mode shift
source [file join [file dirname [info script]] rto_engine.sdc]
