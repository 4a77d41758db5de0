# Clock tree positions

# Writes CLOCK_DUMP as lines: die, macro boxes, cell centres, and each clock driver with the drivers and gates it feeds
read_db $::env(CLOCK_DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_DUMP) w]
set die [$block getDieArea]
puts $out [format "die %.1f %.1f %.1f %.1f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]]

# Drivers of the clock network: cells on a net that the tree builder or a clock hook marked as a clock net
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$master isBlock]} {
    puts $out [format "macro %.1f %.1f %.1f %.1f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
    continue
  }
  if {[$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set clock_output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_output $iterm
    }
  }
  if {$clock_output eq "" || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
    puts $out [format "cell %.1f %.1f" $x $y]
    continue
  }
  puts $out [format "driver %s %.1f %.1f" [$master getName] $x $y]
  incr count
  foreach load [[$clock_output getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set load_master [[$load getInst] getMaster]
    if {[$load_master isSequential] && [$load_master findMTerm GCLK] eq "NULL"} continue
    if {[$load_master isBlock]} continue
    set load_box [[$load getInst] getBBox]
    puts $out [format "edge %.1f %.1f %.1f %.1f" $x $y \
      [ord::dbu_to_microns [expr {([$load_box xMin] + [$load_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$load_box yMin] + [$load_box yMax]) / 2}]]]
  }
}
close $out
puts "Clock tree dump: $count clock drivers in $::env(CLOCK_DUMP)"
