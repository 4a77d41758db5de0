# Outline, clock tree and spare targets

# Set the targets from the specification
set target_utilization 0.53
set target_aspect 1.6
set tree_balance_limit 0.150
set skew_limit(clk) 0.45
set skew_limit(axi_clk) 0.05
set spare_share_min 0.02
set spare_share_max 0.03
set spare_reach 80.0

# The core is fixed at the floorplan from the synthesized area and an estimate of what the tree, repair and
# spares add. Two points of utilization are about 5% of the cell area, which covers the spread of that estimate.
set utilization_tolerance 0.02
set aspect_tolerance 0.05

set database $::env(TARGETS_DATABASE)
set report_path $::env(TARGETS_REPORT)
set macros $::env(TARGETS_MACROS)
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set faults 0
set results 0
set report [open $report_path w]
puts $report "Targets of $database"

# Print and record a result
proc result {ok text} {
  global faults results report
  incr results
  set line [format "  %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  puts $line
  puts $report $line
  if {!$ok} {
    incr faults
  }
}

proc note {text} {
  global report
  puts "  note  $text"
  puts $report "  note  $text"
}

# Read the slow corner and the database
puts "targets: reading $database with the slow corner's Liberty"
read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $library_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Apply an edit to the loaded database, for a bad input
if {[info exists ::env(TARGETS_EDIT)] && $::env(TARGETS_EDIT) ne ""} {
  source $::env(TARGETS_EDIT)
}

# Sum the areas and collect flops and spare groups
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set flops {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
    lappend flops $inst
  }
}

# Check utilization and aspect
puts "targets: outline"
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (cells %.0f um2 without fill and decap, macros %.0f um2, core %.0f um2), target %.0f%% +/- %.0f points" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_width * $core_height}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, aspect %.3f, target %.1f +/- %.2f" $core_width $core_height $aspect $target_aspect $aspect_tolerance]

# Check spare share and reach
puts "targets: spare cells"
set share [expr {$spare_area / $cell_area}]
result [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
  [format "%d spare groups, %.0f um2, %.2f%% of the cell area, target %.0f%% to %.0f%%" [dict size $groups] $spare_area \
    [expr {100 * $share}] [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]
set centres {}
dict for {group coords} $groups {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $coords {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $micron}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $micron}]]
}
set worst 0.0
set worst_flop ""
set beyond 0
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set nearest 1e9
  foreach point $centres {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
  }
}
result [expr {[llength $flops] > 0 && $beyond == 0}] \
  [format "%d of %d functional flops beyond %.0f um of a spare group, farthest %.1f um (%s)" \
    $beyond [llength $flops] $spare_reach $worst $worst_flop]

# Measure the clock trees at the slow corner
puts "targets: clock trees"
set clocks {clk axi_clk}

# Find a built tree: its root drives no more than the kit's fanout limit of 8
set built 1
foreach clock $clocks {
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$loads > 8} {
    result 0 "$clock drives $loads pins from its port: no clock tree in this database"
    set built 0
  }
}
if {$built} {
  # Read the functional constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc [file join [pwd] constraints vauxite_func.sdc]
  set_propagated_clock [all_clocks]

  # Extract parasitics, or estimate them before routing
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    note "parasitics extracted from the routed layout"
    set spef $::env(TARGETS_SPEF)
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
  } else {
    note "parasitics estimated from placement, since the database is not routed"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  sta::find_timing

  # Take each register's clock arrival, midway between early and late
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set vertex [lindex [$pin vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$late eq "NULL" || $early eq "NULL"} {
        result 0 "$clock has no arrival at [get_full_name $pin]"
        continue
      }
      lappend arrivals [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e9}]
    }
    if {[llength $arrivals] == 0} {
      result 0 "$clock reaches no register"
      set mean($clock) 0.0
      continue
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Report the mean and the spread
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    note [format "%s: %d registers, insertion delay %.3f ns (%.3f to %.3f)" \
      $clock [llength $arrivals] $mean($clock) $low $high]
    result [expr {$high - $low <= $skew_limit($clock)}] \
      [format "%s skew %.3f ns, limit %.3f ns" $clock [expr {$high - $low}] $skew_limit($clock)]
  }

  # Compare the trees
  set difference [expr {$mean(clk) - $mean(axi_clk)}]
  result [expr {abs($difference) <= $tree_balance_limit}] \
    [format "clk tree minus axi_clk tree %+.3f ns, limit %.3f ns" $difference $tree_balance_limit]
}

# Accept only the routed layout
result [expr {[file tail $database] eq "6_final.odb"}] "final layout: measured on [file tail $database]"

# Give the verdict
close $report
if {$faults > 0} {
  puts "targets: FAIL, $faults of $results results"
  exit 1
}
puts "targets: PASS, $results results"
exit 0
