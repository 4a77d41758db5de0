# Macro rows

# Find one macro by instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro placement: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set align_a [find_macro *u_align_a*]
set align_b [find_macro *u_align_b*]
set soft_input_0 [find_macro *u_soft_input_0*]
set soft_input_1 [find_macro *u_soft_input_1*]
set survivor [find_macro *u_survivor*]
set reliability [find_macro *u_reliability*]

# Core box and keep-out in microns
set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# Macro sizes in microns
foreach inst [list $align_a $align_b $soft_input_0 $soft_input_1 $survivor $reliability] {
  set master [$inst getMaster]
  set width([$inst getName]) [ord::dbu_to_microns [$master getWidth]]
  set height([$inst getName]) [ord::dbu_to_microns [$master getHeight]]
}

# Check that both rows leave a gap for the pins
foreach {west east_inner east_outer} [list $align_a $soft_input_0 $survivor $align_b $soft_input_1 $reliability] {
  set used [expr {$width([$west getName]) + $width([$east_inner getName]) + $width([$east_outer getName]) + 4 * $halo}]
  if {$used >= $right - $left} {
    error [format "Macro placement: a row needs %.1f um and the core is %.1f um wide" $used [expr {$right - $left}]]
  }
}

# Place the south row with pins up
# The pin edge of every macro is its bottom edge, so MX turns it toward the band.
set orient $::env(MACRO_SOUTH_ORIENT)
place_macro -macro_name [$align_a getName] -location [list $left $bottom] -orientation $orient -exact
set x [expr {$right - $width([$survivor getName])}]
place_macro -macro_name [$survivor getName] -location [list $x $bottom] -orientation $orient -exact
set x [expr {$x - 2 * $halo - $width([$soft_input_0 getName])}]
place_macro -macro_name [$soft_input_0 getName] -location [list $x $bottom] -orientation $orient -exact

# Place the north row with pins down
set orient $::env(MACRO_NORTH_ORIENT)
set y [expr {$top - $height([$align_b getName])}]
place_macro -macro_name [$align_b getName] -location [list $left $y] -orientation $orient -exact
set x [expr {$right - $width([$reliability getName])}]
set y [expr {$top - $height([$reliability getName])}]
place_macro -macro_name [$reliability getName] -location [list $x $y] -orientation $orient -exact
set x [expr {$x - 2 * $halo - $width([$soft_input_1 getName])}]
set y [expr {$top - $height([$soft_input_1 getName])}]
place_macro -macro_name [$soft_input_1 getName] -location [list $x $y] -orientation $orient -exact

# Keep-out around every macro, stored with the instance
set margin [ord::microns_to_dbu $halo]
foreach inst [list $align_a $align_b $soft_input_0 $soft_input_1 $survivor $reliability] {
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
}
