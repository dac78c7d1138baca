source [file join [file dirname [info script]] .. synth.tcl]

# HINTS
write_hints $out_dir/hints
