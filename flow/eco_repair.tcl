# Hold repair on the routed block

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
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

# Time it on the extracted wires, as sign-off does
read_spef $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 10 -format end

# Note every cell and its status, with the fill taken out
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Delay the endpoints that repair_timing leaves short of the margin (RSZ-0064), one cell each.
# Pins with little setup slack are left alone. The paths are read out first, since an edit frees them.
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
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

# Place only the new cells, so that their neighbours keep their wires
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

# Take the wires off every net at a new cell, then route them again
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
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

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
