# rto_engine in memory test mode
set rto_mode bist
source [file join [file dirname [info script]] rto_engine.sdc]
