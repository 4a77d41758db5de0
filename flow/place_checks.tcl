# Checks on the placed design

# Load the placed database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints: every name matches
source [file join [file dirname [info script]] sdc_checks.tcl]

# Constraints: every endpoint is timed, as check_setup sees it
# A port or endpoint that check_setup lists passes only where a set_max_delay bounds it, as for the resets.
set endpoints [dict create]
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] $pin
}
set loose {}
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} multiple_clocks {0 0 1 0 0 0 0}
                      no_clock {0 0 0 1 0 0 0} endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set bounded 0
      if {$kind eq "input_delay"} {
        set bounded [llength [find_timing_paths -from [get_ports $name] -path_delay max]]
      } elseif {$kind eq "endpoints" && [dict exists $endpoints $name]} {
        set bounded [llength [find_timing_paths -to [dict get $endpoints $name] -path_delay max]]
      }
      if {!$bounded} {
        lappend loose "$kind $name"
      }
    }
  }
}
foreach item [lrange $loose 0 19] {
  puts "Timing: unconstrained $item"
}
if {[llength $loose] > 0} {
  error "Timing: [llength $loose] unconstrained ports, endpoints or clocks"
}
puts "Timing: every endpoint constrained"

# Placement is legal
# check_placement stops the script on any violation.
check_placement -verbose
puts "Placement: legal"
source [file join [file dirname [info script]] macro_checks.tcl]

# Every supply pin is connected, and the grid reaches every placed cell
source [file join [file dirname [info script]] supply_checks.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -corner slow
puts "Placed design passes its checks"
