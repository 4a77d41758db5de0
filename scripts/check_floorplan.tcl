# Floorplan and scan check

# Targets from the specification
set target_utilization 0.53
set target_aspect 1.6
set top_signal_layer Metal5
set forbidden_layer TopMetal2
set chain_count 8
set spare_reach 80.0
set macro_targets {
  u_align_a      south west MX
  u_align_b      north west R0
  u_soft_input_0 south east MX
  u_survivor     south east MX
  u_soft_input_1 north east R0
  u_reliability  north east R0
}
set pin_targets {
  fe_*      west
  be_*      east
  s_axi_*   north
  axi_clk   north
  axi_rst_n north
  clk       south
  rst_n     south
  scan_*    south
  test_mode south
}

# The core is sized for the target after the clock tree and repair, which add roughly 5 to 20% of
# the cell area after placement, so a placed design may sit up to 8 points below the target.
set utilization_below 0.08
set utilization_above 0.02
set aspect_tolerance 0.05

# Load the placed database, with the flow's settings in the environment
puts "Floorplan check: $::env(RESULTS_DIR)/3_place.odb with the settings of $::env(DESIGN_CONFIG)"
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set faults 0

# Report one result
proc result {ok text} {
  upvar #0 faults faults
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr faults
  }
}

proc um {dbu} {
  upvar #0 micron micron
  return [expr {double($dbu) / $micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization and aspect
puts "Floorplan check: outline"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($::env(TARGET_UTILIZATION) - $target_utilization) < 0.005}] \
  "utilization setting $::env(TARGET_UTILIZATION), target $target_utilization"
result [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}] \
  [format "placed utilization %.1f%%, accepted %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($target_utilization - $utilization_below)}] [expr {100 * ($target_utilization + $utilization_above)}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, aspect %.3f, target %.1f" $core_width $core_height $aspect $target_aspect]

# Macro places and orientations
puts "Floorplan check: macros"
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set macros {}
foreach {name edge end orient} $macro_targets {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$name* [$inst getName]]} {
      lappend found $inst
    }
  }
  result [expr {[llength $found] == 1}] "$name found once"
  if {[llength $found] != 1} continue
  set inst [lindex $found 0]
  lappend macros [list $inst $name $edge $end]
  set box [$inst getBBox]

  # Orientation as planned, as set, and with the pins toward the band
  set setting [expr {$edge eq "south" ? $::env(MACRO_SOUTH_ORIENT) : $::env(MACRO_NORTH_ORIENT)}]
  result [expr {$setting eq $orient}] "$name orientation setting $setting, planned $orient"
  result [expr {[$inst getOrient] eq $orient}] "$name placed [$inst getOrient], planned $orient"
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set toward_band [expr {$edge eq "south" ? $pins_mean > $middle : $pins_mean < $middle}]
  result $toward_band "$name pins face the band"

  # Flush with its edge of the core
  if {$edge eq "south"} {
    result [expr {[$box yMin] == [$core yMin]}] "$name flush with the south edge"
  } else {
    result [expr {[$box yMax] == [$core yMax]}] "$name flush with the north edge"
  }
  if {$end eq "west"} {
    result [expr {[$box xMin] == [$core xMin]}] "$name flush with the west edge"
  }
}

# The east pair of each row ends at the east edge, side by side
foreach edge {south north} {
  set pair {}
  foreach macro $macros {
    if {[lindex $macro 2] eq $edge && [lindex $macro 3] eq "east"} {
      lappend pair [list [[[lindex $macro 0] getBBox] xMin] [lindex $macro 0]]
    }
  }
  set pair [lsort -integer -index 0 $pair]
  set inner [[lindex $pair 0 1] getBBox]
  set outer [[lindex $pair 1 1] getBBox]
  result [expr {[$outer xMax] == [$core xMax]}] "$edge east pair ends at the east edge"
  result [expr {[$outer xMin] - [$inner xMax] <= 2 * $halo + $micron}] \
    [format "$edge east pair %.1f um apart" [um [expr {[$outer xMin] - [$inner xMax]}]]]
}

# Keep-outs: a halo on every macro, no row and no cell inside it
puts "Floorplan check: keep-outs"
result [expr {$::env(MACRO_HALO) > 0}] "keep-out setting $::env(MACRO_HALO) um"
set zones {}
foreach macro $macros {
  set inst [lindex $macro 0]
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend zones $zone
  set inst_halo [$inst getHalo]
  result [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo - 1 && [$inst_halo yMin] >= $halo - 1 && [$inst_halo xMax] >= $halo - 1 && [$inst_halo yMax] >= $halo - 1}] \
    "[lindex $macro 1] carries its halo"
}
proc inside_zone {box} {
  upvar #0 zones zones
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [inside_zone [$row getBBox]]
}
result [expr {$rows_inside == 0}] "$rows_inside rows inside a keep-out"
set cells_inside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells_inside [inside_zone [$inst getBBox]]
  }
}
result [expr {$cells_inside == 0}] "$cells_inside cells inside a keep-out"

# Pins by edge, in the gaps between the macros
puts "Floorplan check: pins"
set south_boxes {}
set north_boxes {}
foreach macro $macros {
  if {[lindex $macro 2] eq "south"} {
    lappend south_boxes [[lindex $macro 0] getBBox]
  } else {
    lappend north_boxes [[lindex $macro 0] getBBox]
  }
}
proc gap {boxes} {
  set spans [lsort -integer -index 0 [lmap box $boxes {list [$box xMin] [$box xMax]}]]
  set best {0 0}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set start [lindex $spans [expr {$i - 1}] 1]
    set end [lindex $spans $i 0]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
  }
  return $best
}
set gap(south) [gap $south_boxes]
set gap(north) [gap $north_boxes]
set band_bottom [tcl::mathfunc::max {*}[lmap box $south_boxes {$box yMax}]]
set band_top [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]
set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_targets {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend unassigned $name
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $wanted {
    west { set ok [expr {[$box xMin] == [$die xMin] && $y > $band_bottom && $y < $band_top}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && $y > $band_bottom && $y < $band_top}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $gap(south) 0] && $x < [lindex $gap(south) 1]}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $gap(north) 0] && $x < [lindex $gap(north) 1]}] }
  }
  if {!$ok} {
    lappend misplaced "$name (wanted $wanted)"
  }
  set pin_x($name) $x
}
result [expr {[llength $unassigned] == 0}] "[llength $unassigned] ports without a planned edge [lrange $unassigned 0 4]"
result [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or gap [lrange $misplaced 0 4]"
set centre [expr {([lindex $gap(south) 0] + [lindex $gap(south) 1]) / 2.0}]
set span [expr {[lindex $gap(south) 1] - [lindex $gap(south) 0]}]
result [expr {[info exists pin_x(clk)] && abs($pin_x(clk) - $centre) <= 0.1 * $span}] "clk at the centre of the south gap"

# Layers
puts "Floorplan check: layers"
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] "top signal layer setting $::env(MAX_ROUTING_LAYER), target $top_signal_layer"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_signal_layer"
set forbidden 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $forbidden_layer} {
        incr forbidden
      }
    }
  }
}
result [expr {$forbidden == 0}] "$forbidden supply shapes on $forbidden_layer"

# Trace a net through buffers and inverters to its flop inputs and ports
proc reach {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [list pin $inst [$mterm getName]]
      } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Port that drives a net through buffers, inverters and clock gates
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan chains, traced from each scan_in
puts "Floorplan check: scan chains"
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
    lappend flops $inst
    set clock_of($inst) [driving_port [[$inst findITerm CLK] getNet]]
    set first_stage($inst) [expr {[driving_port [[$inst findITerm D] getNet]] in {rst_n axi_rst_n}}]
  }
}
set plain 0
set axi_flops 0
foreach inst $flops {
  if {[$inst findITerm SCE] eq "NULL"} {
    incr plain
  }
  if {$clock_of($inst) eq "axi_clk"} {
    incr axi_flops
  }
}
result [expr {$plain == 0}] "$plain flops without scan"
set enable_pins 0
foreach found [reach [[$block findBTerm scan_en] getNet]] {
  if {[lindex $found 0] eq "pin" && [lindex $found 2] eq "SCE"} {
    incr enable_pins
  }
}
result [expr {$enable_pins == [llength $flops]}] "scan_en reaches $enable_pins of [llength $flops] flops"
set stitched 0
set axi_chains 0
set axi_stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    result 0 "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$length <= [llength $flops]} {
    set next [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 [reach $net] pin] SCD]
    set ports [lsearch -all -inline -index 0 [reach $net] port]
    if {[llength $next] == 1} {
      set last [lindex $next 0 1]
      lappend clocks $clock_of($last)
      incr length
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} break
    } else {
      set end [lindex $ports 0 1]
      break
    }
  }
  set clocks [lsort -unique $clocks]
  incr stitched $length
  if {$clocks eq "axi_clk"} {
    incr axi_chains
    incr axi_stitched $length
  }
  result [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1}] "chain $chain: $length flops on $clocks, ends at '$end'"
  if {$last ne ""} {
    result [expr {!$first_stage($last)}] "chain $chain does not end on a synchronizer's first stage"
  }
}
result [expr {$stitched == [llength $flops]}] "$stitched of [llength $flops] flops in the chains"
result [expr {$axi_chains > 0 && $axi_stitched == $axi_flops}] "$axi_flops axi_clk flops in $axi_chains chains of their own"

# Spare groups within reach of every functional flop
puts "Floorplan check: spares"
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set centres {}
set spare_area 0.0
dict for {group coords} $groups {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $coords {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
    set spare_area [expr {$spare_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  }
  lappend centres [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] \
    [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]
}
set worst 0.0
foreach inst $flops {
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
result [expr {[dict size $groups] > 0 && $worst <= $spare_reach}] \
  [format "%d spare groups, every flop within %.1f um of one, target %.0f um" [dict size $groups] $worst $spare_reach]
puts [format "  note  spares are %.2f%% of the placed cell area" [expr {100.0 * $spare_area / $cell_area}]]

if {$faults > 0} {
  puts "Floorplan check: $faults failures"
  exit 1
}
puts "Floorplan check: passed"
