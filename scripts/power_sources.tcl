# Supply feed points for sign-off

# The chip's TopMetal2 straps run horizontally at a fixed pitch and land on the block's TopMetal1 straps.
# Each crossing is a feed point, so the lines are centred on the die and every strap that spans a line gets a point there.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set pitch [expr {[info exists ::env(CHIP_STRAP_PITCH)] ? $::env(CHIP_STRAP_PITCH) : 150.0}]
set layer_name TopMetal1

# Horizontal lines across the die
set die [$block getDieArea]
set bottom [ord::dbu_to_microns [$die yMin]]
set top [ord::dbu_to_microns [$die yMax]]
set count [expr {int(floor(($top - $bottom) / $pitch))}]
set first [expr {($bottom + $top) / 2.0 - ($count - 1) * $pitch / 2.0}]
set lines {}
for {set i 0} {$i < $count} {incr i} {
  lappend lines [expr {$first + $i * $pitch}]
}
puts stderr [format "Power sources: %d lines from y = %.1f to %.1f um" $count [lindex $lines 0] [lindex $lines end]]

# Crossings with the vertical straps of each supply net
set table {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "Power sources: no net $net_name"
  }
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      foreach y $lines {
        if {$y >= $y0 && $y <= $y1} {
          lappend points [format {["%s", %.2f, %.2f]} $layer_name $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "Power sources: $net_name has no $layer_name strap across the lines"
  }
  puts stderr "Power sources: $net_name has [llength $points] feed points"
  lappend table "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
}

# Print the table for the sign-off configuration
puts "\[power\]"
puts [join $table "\n"]
