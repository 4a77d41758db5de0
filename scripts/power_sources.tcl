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
puts [format "# Power sources: %d lines from y = %.1f to %.1f um" $count [lindex $lines 0] [lindex $lines end]]

# Crossings with the vertical straps of each supply net
set table [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "Power sources: no net $net_name"
  }
  set points [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      foreach y $lines {
        if {$y >= $y0 && $y <= $y1} {
          dict lappend points [format %.2f $x] [format {["%s", %.2f, %.2f]} $layer_name $x $y]
        }
      }
    }
  }
  if {[dict size $points] == 0} {
    error "Power sources: $net_name has no $layer_name strap across the lines"
  }
  set count [tcl::mathop::+ {*}[lmap strap [dict values $points] {llength $strap}]]
  puts "# Power sources: $net_name has $count feed points on [dict size $points] straps"
  dict set table $net_name $points
}

# Print the table for the sign-off configuration, one strap a line
puts "\[power\]"
dict for {net_name points} $table {
  puts "sources.$net_name = \["
  foreach x [lsort -real [dict keys $points]] {
    puts "  [join [dict get $points $x] ", "],"
  }
  puts "\]"
}
