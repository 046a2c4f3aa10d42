# Before global routing

source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] antennas.tcl]
