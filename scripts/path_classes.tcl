# Setup misses of a routed block by class, at one corner and mode

# Reads the layout (PATHS_ODB), one corner's Liberty (PATHS_LIBS), the parasitics (PATHS_SPEF) and one mode's
# constraints (PATHS_SDC), and prints each endpoint whose setup slack is below PATHS_SLACK (ns, default 0) with
# its class, the repair buffers (rebuffer*) on its worst path, the slowest stage and the slew at the endpoint,
# then a line for each class.
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_tns -digits 4

set limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]
set classes {
  feed-forward-tap {u_eq.g_feedforward\[\d+\].u_lane.g_tap\[\d+\].value}
  feedback-tap {u_eq.g_feedback\[\d+\].u_lane.g_tap\[\d+\].value}
  product {u_eq.g_feed\w+\[\d+\].u_lane.(update_)?product}
  other {.}
}
set counts [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach {class pattern} $classes {
    if {[regexp "^$pattern" $endpoint]} break
  }
  set rebuffers 0
  set worst_stage 0.0
  set worst_stage_pin ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {[string match rebuffer*/X $name]} {
      incr rebuffers
    }
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set stage [expr {$arrival - $previous}]
      if {$stage > $worst_stage} {
        set worst_stage $stage
        set worst_stage_pin $name
      }
    }
    if {[get_property $pin direction] eq "input"} {
      set previous $arrival
    }
    set end_pin $pin
  }
  set end_slew [get_property $end_pin slew_max]
  set slack [get_property $path slack]
  puts [format "miss %-16s %8.4f rebuffers %2d stage %.3f %-28s end-slew %.3f %s" \
    $class $slack $rebuffers $worst_stage $worst_stage_pin $end_slew $endpoint]
  dict lappend counts $class $slack
}
foreach {class pattern} $classes {
  if {[dict exists $counts $class]} {
    set slacks [lsort -real [dict get $counts $class]]
    puts [format "class %-16s %4d endpoints, worst %.4f ns" $class [llength $slacks] [lindex $slacks 0]]
  } else {
    puts [format "class %-16s %4d endpoints" $class 0]
  }
}
puts "paths: [llength $paths] below $limit ns"
