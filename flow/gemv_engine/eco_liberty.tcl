# Liberty files of every cell the tops may use, at SS, for the ECO's patch
source [file join [file dirname [info script]] .. lib asap7.tcl]
puts [join [kit_liberty SS {L R SL} {L R}] " "]
