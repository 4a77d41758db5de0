# Clock tree slew at one corner and mode

set database $::env(SLEW_DATABASE)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set sdc_files $::env(SLEW_SDC)
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Read one corner and the database
lassign [dict get $corner_files $corner] cell_view macro_view
read_liberty $library_dir/sg13g2_stdcell/lib/$cell_view.lib
foreach macro $::env(SLEW_MACROS) {
  read_liberty $library_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $database
set block [ord::get_db_block]

# Record the clock-path limits while the mode's SDC is read.
# This OpenSTA takes set_max_transition -clock_path but reports no pin against it, so the limits are kept here.
set ::clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set clock_path 0
  set transitions {rise fall}
  set values {}
  foreach arg $args {
    switch -- $arg {
      -clock_path { set clock_path 1 }
      -data_path {}
      -rise { set transitions rise }
      -fall { set transitions fall }
      default { lappend values $arg }
    }
  }
  if {$clock_path} {
    set limit [lindex $values 0]
    foreach object [concat {*}[lrange $values 1 end]] {
      foreach transition $transitions {
        if {[catch {get_name $object} name]} {
          set name $object
        }
        lappend ::clock_limits [list $name $transition $limit]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
puts "clock-slew: $mode mode, $corner corner: [llength $::clock_limits] limits [lsort -unique $::clock_limits]"

# Extract parasitics, or estimate them before routing
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(SLEW_SPEF)
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
} else {
  puts "clock-slew: parasitics estimated from placement, since the database is not routed"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
sta::find_timing

# Walk each clock from its source through buffers, inverters, muxes and gates to the clock pins that it reaches
proc tree_pins {source} {
  set found {}
  set seen {}
  set queue [list $source]
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $driver
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [dict exists $seen $pin] || ![sta::is_clock $pin]} continue
      dict set seen $pin 1
      lappend found $pin
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} continue
      set outputs [$inst pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue $output
        }
      }
      $outputs finish
    }
    $pins finish
  }
  return $found
}

# Compare the slew at every pin of each limited tree with its limit
set over 0
set checked 0
foreach entry [lsort -unique $::clock_limits] {
  lassign $entry clock_name transition limit
  set clock [get_clocks $clock_name]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach source [get_property $clock sources] {
    if {![catch {sta::get_port_pin $source} port_pin]} {
      set source $port_pin
    }
    foreach pin [tree_pins $source] {
      set slew [get_property $pin slew_max_$transition]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          puts [format "clock-slew: over: %s %s %.3f ns at %s, limit %.3f ns" $clock_name $transition $slew [get_full_name $pin] $limit]
        }
      }
    }
  }
  incr checked $count
  puts [format "clock-slew: %s mode, %s corner, %s %s: %d pins, worst %.3f ns at %s, limit %.3f ns" \
    $mode $corner $clock_name $transition $count $worst $worst_pin $limit]
  if {$count == 0} {
    puts "clock-slew: $clock_name reaches no pin"
    incr over
  }
}

if {$over > 0} {
  puts "clock-slew: $mode mode, $corner corner: $over pins over their limit"
  exit 1
}
puts "clock-slew: $mode mode, $corner corner: $checked pin slews within their limits"
exit 0
