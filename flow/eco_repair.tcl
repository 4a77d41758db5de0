# Hold repair on the routed block, after the setup repair's buffer chains are taken out

# Load the routed block at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the nets that the ECO changes with the slow corner's capacitance spread as sign-off spreads it (+12%),
# like the extracted nets below, so that the slew repair's own buffers meet sign-off's limit.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
  set words [lrange $line 1 end]
  set index [lsearch -exact $words -capacitance]
  if {$index < 0} continue
  lset words [expr {$index + 1}] [expr {1.12 * [lindex $words [expr {$index + 1}]]}]
  [lindex $line 0] {*}$words -corner slow
}
close $rc_file
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

# Time it on the extracted wires: at the slow corner spread as sign-off spreads them (+12%), so that the hold
# repair keeps the setup slack that sign-off sees; at the fast corner as extracted, which with the hold margin
# below gave sign-off +0.077 ns in release 1.2, where the spread wires (-12%) read the block 0.037 ns worse and
# asked for twice the hold cells.
# A setup repair here was tried on the release 1.2 layout with revision 0.1.4 and left out: it read +0.026 ns,
# but sign-off read -0.354 ns (from -0.221 ns), since the nets that it changed were rerouted longer and were
# estimated without wires (EST-0027) while it worked (run record of release 1.3).
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Note the pins on every net, so that each net whose connections an edit changes is routed again
proc net_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Note every cell, its status and its master, with the fill taken out
set block [ord::get_db_block]
remove_fillers
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections_before [net_connections $block]

# Take out chains of the setup repair's buffers: single-load buffers in a row, which the repair at global
# routing left on the lanes' tap update paths (up to 17 sg13g2_buf_1 and 2 ns on one path of release 1.2).
# A chain of ECO_CHAIN_MIN or more goes; the nets that it joins are routed again.
# This comes before the incremental global route, which would try to join the old routes of the two nets.
proc single_load_buffer {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set inst [lindex $loads 0]
  if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  return $inst
}
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set chain_removed {}
set chain_loads {}
set chains 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  # Start only at a chain's first buffer
  set input [buffer_input $inst]
  set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  if {$driver ne "NULL" && $driver ne "" && [string match rebuffer* [[$driver getInst] getName]] \
    && [single_load_buffer $input] ne ""} continue
  set chain [list $inst]
  set next [single_load_buffer [buffer_output $inst]]
  while {$next ne ""} {
    lappend chain $next
    set next [single_load_buffer [buffer_output $next]]
  }
  if {[llength $chain] >= $::env(ECO_CHAIN_MIN)} {
    incr chains
    foreach link $chain {
      lappend chain_removed [$link getName]
    }
    foreach iterm [[buffer_output [lindex $chain end]] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend chain_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}
puts "ECO: $chains buffer chains of $::env(ECO_CHAIN_MIN) or more, [llength $chain_removed] buffers"
if {[llength $chain_removed] > 0} {
  # remove_buffers with no argument would take out every buffer, the clock tree's too
  remove_buffers {*}$chain_removed
}
set chain_ends {}
foreach pin $chain_loads {
  lassign $pin inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lappend chain_ends [list $iterm [$iterm getNet]]
}

global_route -start_incremental

# Connect the chains' loads again inside the incremental route, so that it routes their nets afresh
foreach end $chain_ends {
  lassign $end iterm net
  $iterm disconnect
  $iterm connect $net
}

# Buffer every memory output whose loads reach beyond ECO_MEMORY_REACH (x plus y) from its pin, with the buffer at
# the pin. A memory output may drive 64 fF, and a net rerouted around the diodes below can run well past its estimate.
set memory_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
    set pin_box [$iterm getBBox]
    set loads {}
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set box [$load getBBox]
      set reach [expr {max($reach, abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]))}]
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {[ord::dbu_to_microns $reach] <= $::env(ECO_MEMORY_REACH)} continue
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    insert_buffer -buffer_cell $::env(ECO_MEMORY_BUFFER) -load_pins $loads -location $location \
      -buffer_name eco_memory_$memory_buffers -net_name eco_memory_net_$memory_buffers
    puts "ECO: [$macro getName]/[[$iterm getMTerm] getName] reaches [format %.1f [ord::dbu_to_microns $reach]] um, one $::env(ECO_MEMORY_BUFFER) added"
    incr memory_buffers
  }
}
puts "ECO: $memory_buffers memory outputs buffered"

# Put an antenna diode beside every signal input of a memory and beside every gate that a memory output drives.
# check_antennas leaves out the memories' own wires and gates, which take up to 41% of the ratio, and a driver
# protects a gate only from the layer that joins it, so a route that check_antennas passes can break the limit on
# the GDS. The diodes are placed before the slew repair, which must see their wires.
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
set diode_pins {}
set diode_count [dict create input 0 load 0]
proc add_diode {block master net iterm} {
  global diode_pins
  set inst [odb::dbInst_create $block $master eco_diode_[llength $diode_pins]]
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend diode_pins [list $inst $iterm]
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $net $iterm
      dict incr diode_count input
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $block $diode_master $net $load
        dict incr diode_count load
      }
    }
  }
}
puts "ECO: [llength $diode_pins] antenna diodes, [dict get $diode_count input] at memory inputs and [dict get $diode_count load] at gates that memory outputs drive"

# Place the diodes at the free sites nearest their pins, with every other cell held
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}

# Hold the nets that exceed the fanout limit only through the global route's antenna diodes.
# The resizer counts diodes as loads and sign-off does not, and buffers added for them broke capacitance and setup.
# The diodes at the memories count here as loads, so that the repair can buffer a memory input bus.
set fanout_limit 8
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" && ![string match eco_diode_* [[$iterm getInst] getName]]} {
      incr diodes
    }
  }
  if {$loads > $fanout_limit && $loads - $diodes <= $fanout_limit} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "ECO: [llength $held] nets over the fanout limit only through antenna diodes are held"

# Slew and capacitance with a margin: sign-off extracts the slow corner at maximum RC, which read
# 0.6255 ns at two SRAM data pins (limit 0.5952) where this session's nominal extraction read less.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

report_worst_slack -max -digits 3
foreach net $held {
  $net setDoNotTouch 0
}

# repair_design mends a long wire's slew with the smallest buffer that meets it, whatever the setup slack.
# On the A/53 decoder's first layout it put two sg13g2_buf_1 on a 117 fF wire into a product register
# (feedback lane 7): 0.57 ns of stage delay, and the path went from +0.089 ns to -0.199 ns as extracted,
# while this session's estimate of the new wires read -0.054 ns. With the same wires, sg13g2_buf_2 read
# -0.043 ns, sg13g2_buf_4 +0.061 ns and sg13g2_buf_8 +0.096 ns (run record of release 1.4). So every buffer
# that it added on a path with less than ECO_SIZE_SLACK of setup slack in this session, twice the estimate's
# error there, takes ECO_SIZE_CELL instead.
set sized_up 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$master getName] eq $::env(ECO_SIZE_CELL)} continue
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
  set slack [get_property $output slack_max]
  if {$slack eq "INF" || $slack >= $::env(ECO_SIZE_SLACK)} continue
  puts "ECO: [$inst getName] setup slack [format %.3f $slack] ns, [$master getName] replaced by $::env(ECO_SIZE_CELL)"
  replace_cell [$inst getName] $::env(ECO_SIZE_CELL)
  incr sized_up
}
puts "ECO: $sized_up buffers of the slew repair sized up"
report_worst_slack -max -digits 3

# Hold with a wider margin than the flow's: sign-off read an SRAM data pin 66 ps worse than this
# session did after the first ECO (-0.0165 ns against +0.050 ns).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Delay the endpoints that repair_timing leaves short of the margin (RSZ-0064), one cell each.
# Pins with little setup slack are left alone. The paths are read out first, since an edit frees them.
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  lappend short [list [get_full_name $pin] [get_property $path slack]]
}
set count 0
foreach entry $short {
  lassign $entry pin_name slack
  set setup_paths [find_timing_paths -path_delay max -to [get_pins $pin_name]]
  if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < 0.5} continue
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin_name -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  puts "ECO: $pin_name hold [format %.3f $slack] ns, one $::env(ECO_HOLD_CELL) added"
  incr count
}

# Move each diode to the net that reaches its pin now, since a hold cell or a repair buffer in front of a
# memory input or a gate takes the pin onto a net of its own
set moved 0
foreach entry $diode_pins {
  lassign $entry diode pin
  set net [$pin getNet]
  set diode_input [$diode findITerm A]
  if {[$diode_input getNet] ne $net} {
    $diode_input disconnect
    $diode_input connect $net
    incr moved
  }
}
puts "ECO: $moved antenna diodes moved to the net that reaches their pin"

# Cells that repair_design gave another size
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    puts "ECO: $name resized from [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}

# Place only the new and resized cells, so that their neighbours keep their wires
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed] && [$inst getName] ni $resized} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}

# Take the wires off every net at a new or resized cell, then route them again
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getName] ni $resized} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and every net whose connections changed: removed buffers, swapped pins
set rewired 0
dict for {name pins} [net_connections $block] {
  if {[dict exists $touched $name]} continue
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
    incr rewired
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added in all, [llength $resized] resized, $rewired nets with changed connections, [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Let the incremental global route finish over local congestion, which the detailed router then clears
# The rebuilt block stopped here with GRT-0116 after 21 hold cells; the detailed router's own report decides.
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires, since a hold cell can lengthen a port's net
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}

# Fill cells, supplies and checks; metal fill follows in a stage of its own
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_0_eco.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_0_eco.sdc
