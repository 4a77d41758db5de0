# Clock tree report

# Reads CLOCK_REPORT_ODB at one corner (CLOCK_REPORT_CORNER slow, typ or fast), with CLOCK_REPORT_SPEF if given,
# else placement estimates, in functional mode. Prints the tree's cells by size, free-running or gated, their area,
# the capacitance of the clock nets, the register arrivals and skew of each clock, the SRAM clock pins, the worst
# slew at any clock pin, and the clock cells' power at the clock rate (gated branches scaled by CLOCK_REPORT_GATED,
# the share of cycles in which the gates open in the workload).
set corner $::env(CLOCK_REPORT_CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $::env(CLOCK_REPORT_MACROS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "clock-report: $corner corner, parasitics from $::env(CLOCK_REPORT_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock-report: $corner corner, parasitics estimated from placement"
}
sta::find_timing
set scene [lindex [sta::scenes] 0]
set gated_share $::env(CLOCK_REPORT_GATED)

# Behind a clock gate: walk the drivers up to a gate or a port
proc behind_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Cells whose output carries a clock, by master, with area and power
set count {}
set area_of {}
set power_of {}
set power_full 0.0
set power_scaled 0.0
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} continue
  set inst [$pin instance]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  set gated [expr {[[$db_inst getMaster] findMTerm GCLK] eq "NULL" && [behind_gate $db_inst]}]
  set key "$master [expr {$gated ? "gated" : "free"}]"
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set scale [expr {$gated ? $gated_share : 1.0}]
  set area [expr {[ord::dbu_to_microns [[$db_inst getMaster] getWidth]] * [ord::dbu_to_microns [[$db_inst getMaster] getHeight]]}]
  dict incr count $key
  dict set area_of $key [expr {([dict exists $area_of $key] ? [dict get $area_of $key] : 0.0) + $area}]
  dict set power_of $key [expr {([dict exists $power_of $key] ? [dict get $power_of $key] : 0.0) + $scale * ($internal + $switching) + $leakage}]
  set power_full [expr {$power_full + $total}]
  set power_scaled [expr {$power_scaled + $scale * ($internal + $switching) + $leakage}]
  set net [$pin net]
  if {$net ne "NULL"} {
    dict set clock_nets [get_full_name $net] [list $net $gated]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
    dict set clock_nets [get_full_name $net] [list $net 0]
  }
}
set total_area 0.0
foreach key [lsort [dict keys $count]] {
  puts [format "clock-report: cells %-26s %5d  %9.0f um2  %6.2f mW" $key [dict get $count $key] [dict get $area_of $key] [expr {1e3 * [dict get $power_of $key]}]]
  if {![string match *slgcp* $key]} {
    set total_area [expr {$total_area + [dict get $area_of $key]}]
  }
}
puts [format "clock-report: buffers and inverters %.0f um2" $total_area]
puts [format "clock-report: clock cells' power %.2f mW at the clock rate, %.2f mW with gated branches at %.4f" \
  [expr {1e3 * $power_full}] [expr {1e3 * $power_scaled}] $gated_share]

# Capacitance of the clock nets: pins and wire
set pin_cap(0) 0.0
set pin_cap(1) 0.0
set wire_cap(0) 0.0
set wire_cap(1) 0.0
dict for {name entry} $clock_nets {
  lassign $entry net gated
  set pin_cap($gated) [expr {$pin_cap($gated) + [$net pin_capacitance $scene max]}]
  set wire_cap($gated) [expr {$wire_cap($gated) + [$net wire_capacitance $scene max]}]
}
puts [format "clock-report: %d clock nets, free-running %.1f pF (pins %.1f, wire %.1f), gated %.1f pF (pins %.1f, wire %.1f)" \
  [dict size $clock_nets] [expr {1e12 * ($pin_cap(0) + $wire_cap(0))}] [expr {1e12 * $pin_cap(0)}] [expr {1e12 * $wire_cap(0)}] \
  [expr {1e12 * ($pin_cap(1) + $wire_cap(1))}] [expr {1e12 * $pin_cap(1)}] [expr {1e12 * $wire_cap(1)}]]

# Register arrivals of each clock
foreach clock [all_clocks] {
  set arrivals {}
  foreach register [all_registers -clock [get_name $clock] -edge_triggered] {
    if {[[[sta::sta_to_db_inst $register] getMaster] findMTerm GCLK] ne "NULL"} continue
    foreach pin [get_pins -of_objects $register -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    error "clock-report: no register arrival for [get_name $clock]"
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "clock-report: %s %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" [get_name $clock] \
    [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# SRAM clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$iterm getName]]
      puts [format "clock-report: SRAM %s arrival %.3f ns, slew %.3f ns" [$iterm getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
  }
}

# Worst slew at any pin of the clock network
set worst 0.0
set worst_pin ""
set checked 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr checked
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "clock-report: %d clock pins, worst slew %.3f ns at %s" $checked $worst $worst_pin]
