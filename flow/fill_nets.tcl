# Nets that keep the wide fill spacing

# Times the repaired block before fill at the slow corner in one mode (FILL_MODE, constraints in FILL_SDC)
# and lists the nets that the fill settings protect (flow/fill.json, section "protect"): every net whose
# worst setup slack is below the threshold (marked strong below the second threshold), and every net of the
# clock network. Nets on no timed path
# (unconstrained, or held constant in the mode) are not listed. The first mode extracts
# the block and writes FILL_SPEF; the next mode reads it again.
read_db $::env(FILL_DB)
source [file join $::env(FLOW_DIR) cut_resistance.tcl]
package require json
set settings [json::json2dict [read [open $::env(FILL_RULES)]]]
set threshold [dict get $settings protect setup_slack_below_ns]
set strong [dict get $settings protect strong_below_ns]
set mode $::env(FILL_MODE)

if {![file exists $::env(FILL_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Spread the nominal capacitance to the slow corner as sign-off does
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(FILL_SPEF)
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
puts "Fill nets: $mode mode, slow corner"
report_worst_slack -max -digits 4

# Worst setup slack of each net: the slack at its driver, which every path through the net passes
set slack_of [dict create]
set clock_nets [dict create]
# Nets go by their database names, which keep the escapes of the netlist
proc db_name {net} {
  return [[sta::sta_to_db_net $net] getName]
}
foreach pin [get_pins -of_objects [get_nets *] -filter "direction==output"] {
  set net [db_name [get_nets -of_objects $pin]]
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && (![dict exists $slack_of $net] || $slack < [dict get $slack_of $net])} {
    dict set slack_of $net $slack
  }
}
# A net driven by an input port (and named after it) takes the worst slack at its loads
foreach port [all_inputs] {
  set net [get_full_name $port]
  set port_net [get_nets -quiet $net]
  if {$port_net eq ""} {
    continue
  }
  set net [db_name $port_net]
  foreach pin [get_pins -quiet -of_objects $port_net -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && (![dict exists $slack_of $net] || $slack < [dict get $slack_of $net])} {
      dict set slack_of $net $slack
    }
  }
}
# The clock network: the nets that clock tree synthesis marks as clock nets, and the clock ports
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_full_name $source] 1
  }
}

set out [open $::env(FILL_NETS_OUT) w]
puts $out "# Nets kept at the wide fill spacing, $mode mode, slow corner: setup slack below $threshold ns\
  (below $strong ns: strong), or clock"
set slow 0
set strong_count 0
dict for {net slack} $slack_of {
  if {$slack < $strong} {
    puts $out [format "%s strong %.4f" $net $slack]
    incr slow
    incr strong_count
  } elseif {$slack < $threshold} {
    puts $out [format "%s slack %.4f" $net $slack]
    incr slow
  }
}
dict for {net _} $clock_nets {
  puts $out "$net clock"
}
close $out
puts "Fill nets: $mode mode, [dict size $slack_of] timed nets, $slow below $threshold ns ($strong_count below $strong ns),\
  [dict size $clock_nets] clock nets"
if {[dict size $slack_of] == 0 || [dict size $clock_nets] == 0} {
  puts "Fill nets: ERROR no timed net or no clock net was found"
  exit 1
}
