# Spare cell groups

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Functional flops by clock, macros aside
set flops {}
foreach clock {clk axi_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend flops [list $inst $clock \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
}
if {[llength $flops] == 0} {
  error "Spares: no functional flops found"
}

# Reset net of each flop, empty where a tie cell holds it
set reset_of {}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm RESET_B] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend reset_of $net
  } else {
    lappend reset_of ""
  }
}
foreach clock {clk axi_clk} {
  set clock_net($clock) [[$block findBTerm $clock] getNet]
}

# Core and macro keep-out boxes in microns
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Move a point out of any keep-out, to its nearest edge inside the core
proc clear_of_macros {x y} {
  upvar blocked blocked left left bottom bottom right right top top
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set options {}
    if {$x0 - 20 > $left} { lappend options [list [expr {$x - $x0}] [expr {$x0 - 20}] $y] }
    if {$x1 + 20 < $right} { lappend options [list [expr {$x1 - $x}] [expr {$x1 + 20}] $y] }
    if {$y0 - 4 > $bottom} { lappend options [list [expr {$y - $y0}] $x [expr {$y0 - 4}]] }
    if {$y1 + 4 < $top} { lappend options [list [expr {$y1 - $y}] $x [expr {$y1 + 4}]] }
    lassign [lindex [lsort -real -index 0 $options] 0] distance x y
  }
  return [list $x $y]
}

# Nearest site and its distance for a point
proc nearest {sites x y} {
  set best -1
  set best_distance 1e9
  set index 0
  foreach site $sites {
    set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Staggered grid at one phase, cut to the sites that serve a flop and topped up where a flop is out of reach
proc grid_sites {phase_x phase_y} {
  upvar flops flops radius radius left left bottom bottom right right top top blocked blocked
  set pitch_x [expr {sqrt(3.0) * $radius}]
  set pitch_y [expr {1.5 * $radius}]
  set sites {}
  set row 0
  for {set y [expr {$bottom + $phase_y * $pitch_y}]} {$y < $top} {set y [expr {$y + $pitch_y}]} {
    set start [expr {$left + ($phase_x + ($row % 2) / 2.0) * $pitch_x}]
    for {set x $start} {$x < $right} {set x [expr {$x + $pitch_x}]} {
      lappend sites [clear_of_macros $x $y]
    }
    incr row
  }
  set used {}
  foreach flop $flops {
    lappend used [lindex [nearest $sites [lindex $flop 2] [lindex $flop 3]] 0]
  }
  set kept {}
  foreach index [lsort -integer -unique $used] {
    lappend kept [lindex $sites $index]
  }
  foreach flop $flops {
    lassign $flop inst clock x y
    if {[lindex [nearest $kept $x $y] 1] > $radius} {
      lappend kept [list $x $y]
    }
  }
  return $kept
}

# Lay the grid for a little less than the reach, to allow for flops moved in legalization.
# Try nine phases and keep the one that needs the fewest groups.
set reach $::env(SPARE_REACH)
set radius [expr {$reach - 2.0}]
set sites {}
foreach phase_x {0.0 0.33 0.67} {
  foreach phase_y {0.0 0.33 0.67} {
    set trial [grid_sites $phase_x $phase_y]
    if {[llength $sites] == 0 || [llength $trial] < [llength $sites]} {
      set sites $trial
    }
  }
}
set grid_groups [llength $sites]

# Add groups beside the logic that revision A1 changes
foreach extra $::env(SPARE_EXTRA) {
  lassign [split $extra :] pattern count
  set xs {}
  set ys {}
  foreach flop $flops {
    if {[string match $pattern [[lindex $flop 0] getName]]} {
      lappend xs [lindex $flop 2]
      lappend ys [lindex $flop 3]
    }
  }
  if {[llength $xs] == 0} {
    error "Spares: $pattern matches no flop"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [clear_of_macros $x [expr {$y + ($i - $count / 2) * 7.56}]]
  }
  puts "Spares: $count extra groups beside [llength $xs] flops matching $pattern"
}

# Rows in microns
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$row getOrient]]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($micron)}]

# Group masters, with enough tie cells to keep each within the fanout limit of 8
set db [ord::get_db]
set tied 0
foreach name $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Spares: no cell $name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCD SCE}} {
      incr tied
    }
  }
}
set ties [expr {($tied + 7) / 8}]
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin [lindex $::env(SPARE_TIE) 1]
# A spare flop stays free for the clock tree builder, so repair can upsize it in place (the 0.50 ns data-path
# slew limit did so for one scan output). Leave room after each flop for the widest size of its cell, since the
# group's next cell is placed FIRM and legalization can't move it away.
proc spare_room {master} {
  if {![$master isSequential] || ![regexp {^(.*)_[0-9]+$} [$master getName] -> stem]} {
    return 0
  }
  set widest [$master getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${stem}_\[0-9\]+\$" [$other getName]]} {
        set widest [expr {max($widest, [$other getWidth])}]
      }
    }
  }
  return [expr {$widest - [$master getWidth]}]
}
set group_width [expr {$ties * [$tie_master getWidth] / double($micron)}]
foreach name $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  set group_width [expr {$group_width + ([$master getWidth] + [spare_room $master]) / double($micron)}]
}

# Place and tie each group
set map [open $::env(REPORTS_DIR)/spare_groups.txt w]
set group 0
set placed {}
set untouchable {}
foreach site $sites {
  lassign $site x y

  # Pick the nearest row with room for the group clear of the groups placed so far
  set choices {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    if {$x1 - $x0 < $group_width} continue
    set start [expr {$x0 + round(($x - $group_width / 2 - $x0) / $site_width) * $site_width}]
    set start [expr {min(max($start, $x0), $x1 - $group_width)}]
    set distance [expr {hypot($start + $group_width / 2 - $x, ($y0 + $y1) / 2 - $y)}]
    lappend choices [list $distance $start $y0 $orient]
  }
  foreach choice [lsort -real -index 0 $choices] {
    lassign $choice distance start y0 orient
    set clear 1
    foreach box $placed {
      lassign $box bx0 by0 bx1
      if {$by0 == $y0 && $start < $bx1 && $bx0 < $start + $group_width} {
        set clear 0
        break
      }
    }
    if {$clear} break
  }
  lappend placed [list $start $y0 [expr {$start + $group_width}]]

  # Take the clock of the nearest functional flop, and the reset of the nearest one on that clock that has a reset
  set nearest_distance 1e9
  foreach flop $flops {
    set distance [expr {hypot([lindex $flop 2] - $x, [lindex $flop 3] - $y)}]
    if {$distance < $nearest_distance} {
      set clock [lindex $flop 1]
      set nearest_distance $distance
    }
  }
  set nearest_distance 1e9
  foreach flop $flops reset $reset_of {
    if {[lindex $flop 1] ne $clock || $reset eq ""} continue
    set distance [expr {hypot([lindex $flop 2] - $x, [lindex $flop 3] - $y)}]
    if {$distance < $nearest_distance} {
      set reset_net $reset
      set nearest_distance $distance
    }
  }

  # Create the cells along the row
  set prefix [format "spare_%03d" $group]
  set cells {}
  for {set i 0} {$i < $ties} {incr i} {
    lappend cells [list ${prefix}_tie_$i $tie_master]
  }
  set index 0
  foreach name $::env(SPARE_MIX) {
    lappend cells [list ${prefix}_$index [$db findMaster $name]]
    incr index
  }
  set position $start
  set insts {}
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($position * $micron)}] [expr {round($y0 * $micron)}]
    $inst setPlacementStatus FIRM
    lappend insts $inst
    set position [expr {$position + ([$master getWidth] + [spare_room $master]) / double($micron)}]
  }

  # Tie the inputs, eight to a tie cell
  set tie_nets {}
  for {set i 0} {$i < $ties} {incr i} {
    set net [odb::dbNet_create $block ${prefix}_low_$i]
    [[lindex $insts $i] findITerm $tie_pin] connect $net
    lappend untouchable [lindex $insts $i]
    lappend tie_nets $net
  }
  set load 0
  foreach inst [lrange $insts $ties end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net($clock) }
        RESET_B { $iterm connect $reset_net }
        SCD - SCE {}
        default {
          $iterm connect [lindex $tie_nets [expr {$load / 8}]]
          incr load
        }
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend untouchable $inst
    }
  }
  puts $map [format "%s %s %.2f %.2f" $prefix $clock $start $y0]
  incr group
}
close $map

# Join the supplies, then keep the tie cells and gates from repair.
# The flops stay free, since the clock tree builder must reach them.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Report count, share and reach
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set group_area [expr {$group_width * $row_height}]
set worst 0.0
foreach flop $flops {
  set worst [expr {max($worst, [lindex [nearest $sites [lindex $flop 2] [lindex $flop 3]] 1])}]
}
puts [format "Spares: %d groups (%d on the grid) of %.1f um2, %.2f%% of the cell area, every flop within %.1f um" \
  $group $grid_groups $group_area [expr {100.0 * $group * $group_area / $cell_area}] $worst]
