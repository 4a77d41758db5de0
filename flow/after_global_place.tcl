# After global placement

# Add the spare groups, then stitch every scan flop, spares included
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# Keep the spare flops from repair too, now that they sit in their chains. Their group's next cell is placed
# FIRM, so a flop resized in place overlaps it (the 0.50 ns data-path slew limit upsized one for its scan output).
# The tree builder must reach them: before_cts.tcl frees them, and post_cts.tcl keeps them again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
