# Data-path slew survey of a routed block at one corner

# Reads the layout (SLEW_ODB), the standard-cell and SRAM Liberty of the corner (SLEW_LIBS), the parasitics
# (SLEW_SPEF) and one mode's constraints (SLEW_SDC), and prints the worst slew at the data pins, the number of
# pins above each step of SLEW_STEPS (ns), and the worst SLEW_LIST pins with their driver and load.
# Clock-path pins (those with a clock arriving) are left out; constant pins too, since they never switch.
# A report only: sign-off's electrical check judges the limit.
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4

set steps [expr {[info exists ::env(SLEW_STEPS)] ? $::env(SLEW_STEPS) : {0.30 0.40 0.50 0.60 0.75}}]
set list_count [expr {[info exists ::env(SLEW_LIST)] ? $::env(SLEW_LIST) : 20}]
set data {}
set checked 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    incr checked
    lappend data [list $slew [get_full_name $pin]]
  }
}
if {$checked == 0} {
  puts "data-slew: no pin with a slew"
  exit 1
}
set data [lsort -real -decreasing -index 0 $data]
puts [format "data-slew: %d pins, worst %.4f ns at %s" $checked {*}[lindex $data 0]]
foreach step $steps {
  set n 0
  foreach item $data {
    if {[lindex $item 0] > $step} {
      incr n
    } else {
      break
    }
  }
  puts [format "data-slew: above %.2f ns: %d pins" $step $n]
}
foreach item [lrange $data 0 [expr {$list_count - 1}]] {
  puts [format "data-slew: %.4f %s" {*}$item]
}
