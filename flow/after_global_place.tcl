# After global placement

# Add the spare groups, then stitch every scan flop, spares included
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
