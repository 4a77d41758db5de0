# Hold stage timing for the A1 trial

set corner $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]

# Read one corner only, as sign-off does
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_[lindex $suffix 1].lib
}
read_db $::env(ECO_ODB)

# Extract the routed wires with the rules that the flow uses
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_ODB)]_$corner.spef
write_spef $spef
read_spef $spef

# Read the functional constraints with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/vauxite_func.sdc

# Endpoints: the hold stage, and the restored registers where the map lists them
set endpoints [get_pins -hier {u_eq.u_loop.fed_back*/D}]
set restored {}
if {[info exists ::env(ECO_MAP)] && [file exists $::env(ECO_MAP)]} {
  set map [open $::env(ECO_MAP)]
  foreach line [split [read $map] \n] {
    if {[regexp {^(reliability|threshold)\d\s+(\S+)\s+sg13g2_sdf} $line -> kind inst]} {
      lappend restored [get_pins $inst/D]
    }
  }
  close $map
}
set enable [get_pins u_eq.u_loop.u_copy_gate.u_gate/GATE]

set check [expr {$corner eq "slow" ? "max" : "min"}]
set slack_of [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
puts "A1 trial: $corner corner, [expr {$check eq "max" ? "setup" : "hold"}]"

# Worst path into the hold stage
report_checks -path_delay $check -to $endpoints -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -path_delay $check -to $endpoints -group_path_count 8 -endpoint_path_count 1 -format end -digits 3

# Restored registers and the copy enable, whose net gained loads
if {[llength $restored]} {
  report_checks -path_delay $check -to $restored -format full_clock_expanded -digits 3
  report_checks -path_delay $check -to $restored -group_path_count 12 -endpoint_path_count 1 -format end -digits 3
}
report_checks -path_delay $check -to $enable -format end -digits 3

# Summary lines
set worst 1e9
foreach pin $endpoints {
  set worst [expr {min($worst, [get_property $pin $slack_of])}]
}
puts [format "A1 trial: %s worst %s slack into fed_back D %.3f ns" $corner $check $worst]
if {[llength $restored]} {
  set worst 1e9
  foreach pin $restored {
    set worst [expr {min($worst, [get_property $pin $slack_of])}]
  }
  puts [format "A1 trial: %s worst %s slack into the restored registers %.3f ns" $corner $check $worst]
}
puts [format "A1 trial: %s %s slack at the copy gate enable %.3f ns" $corner $check [get_property $enable $slack_of]]
puts "A1 trial: $corner design worst $check slack and total negative slack follow"
report_worst_slack -$check -digits 3
report_tns -$check -digits 3
