# Metal fill of the routed block

# Fill with the project's own rules (flow/fill.json; its "reason" entries give the source of each figure).
# The input (FILL_KEEPOUT_DB) is the block with the special net fill_keepout, which flow/fill_keepout.py draws
# around the protected nets; density_fill keeps its space from that net as from any other shape, and the net
# is taken out again before the database is written. TopMetal2, Activ and GatPoly fill are left to the chip.
read_db $::env(FILL_KEEPOUT_DB)
set block [ord::get_db_block]
set keepout [$block findNet fill_keepout]
if {$keepout eq "NULL" || $keepout eq ""} {
  puts "FILL: ERROR the input has no net fill_keepout"
  exit 1
}

proc fill_counts {block} {
  set counts [dict create]
  set areas [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr counts $layer
    set a [expr {double([$rect dx]) * [$rect dy]}]
    if {[dict exists $areas $layer]} {
      dict set areas $layer [expr {[dict get $areas $layer] + $a}]
    } else {
      dict set areas $layer $a
    }
  }
  return [list $counts $areas]
}

set before [llength [$block getFills]]
if {$before > 0} {
  puts "FILL: the source has $before fill shapes"
}
# Fill the whole die, the 10 um margin around the core included, up to each layer's space_to_outline
set die_box [$block getDieArea]
set dbu_fill [$block getDbUnitsPerMicron]
density_fill -rules $::env(FILL_RULES) -area [list [expr {double([$die_box xMin]) / $dbu_fill}] [expr {double([$die_box yMin]) / $dbu_fill}] \
  [expr {double([$die_box xMax]) / $dbu_fill}] [expr {double([$die_box yMax]) / $dbu_fill}]]
odb::dbNet_destroy $keepout
if {[$block findNet fill_keepout] ne "NULL" && [$block findNet fill_keepout] ne ""} {
  puts "FILL: ERROR the net fill_keepout is still in the block"
  exit 1
}

lassign [fill_counts $block] counts areas
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_um2 [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set total 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set n [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
  set a [expr {[dict exists $areas $layer] ? [dict get $areas $layer] / $dbu / $dbu : 0.0}]
  incr total $n
  puts [format "FILL: %-9s %7d shapes %11.1f um2 of fill, %5.2f%% of the die" $layer $n $a [expr {100.0 * $a / $die_um2}]]
}
if {$total == 0} {
  puts "FILL: ERROR no fill shape was made"
  exit 1
}
if {[dict exists $counts TopMetal2]} {
  puts "FILL: ERROR TopMetal2 belongs to the chip and has fill"
  exit 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(FILL_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
