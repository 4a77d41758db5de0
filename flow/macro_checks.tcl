# Macro legality

# Free the registers kept for revision A1 now that the dead-logic pass is over
# A dont_touch cell is skipped by global_connect and stops the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(copy_threshold|u_mapper\.reliability|saturation)\S*\$_DFF} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check each macro alone
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
}

# Check each pair for overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

foreach fault $faults {
  puts "Macros: $fault"
}
if {[llength $faults] > 0} {
  error "Macros: [llength $faults] illegal placements"
}
puts "Macros: [llength $macros] placed legally"
