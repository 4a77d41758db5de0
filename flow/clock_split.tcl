# Clock fanout split

# The tree builder can leave a driver of the clock network with more than eight pins (the kit's fanout limit),
# mostly a clock gate whose branch it did not cluster. Split such a net into groups of eight by position, each
# under a buffer sized for its load: the first of CLOCK_SPLIT_BUFFERS that drives it. The drivers are found by query: every buffer, inverter or clock gate whose
# output carries a clock.
# CLOCK_SPLIT_BUFFERS lists each buffer with the largest load (pF) that it drives within the slew that the clock
# tree plan allows a split net, read from the slow-corner Liberty (specification, Clocking, Clock tree).
set block [ord::get_db_block]
set fanout_limit 8
sta::find_timing

set drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[sta::is_clock [get_pins [$output getName]]]} {
      lappend drivers $output
    }
  }
}

set split 0
foreach output $drivers {
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [$iterm getName] $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  # Groups of eight along x, then each group by its load
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set names {}
    set pin_cap 0.0
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load name x y iterm
      lappend names $name
      lappend xs $x
      lappend ys $y
      set lib_pin [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
      set pin_cap [expr {$pin_cap + [get_property [lindex $lib_pin 0] capacitance]}]
    }
    # Wire: half the bounding box perimeter of the group, at the clock wire capacitance per um
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load_cap [expr {$pin_cap + $span * $::env(CLOCK_WIRE_CAP)}]
    set cell ""
    foreach {candidate max_load} $::env(CLOCK_SPLIT_BUFFERS) {
      set cell $candidate
      if {$load_cap <= $max_load} break
    }
    insert_buffer -load_pins $names -buffer_cell $cell -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "Clock fanout: %s, %d pins, %.1f fF, %s" [$net getName] [llength $names] [expr {1000 * $load_cap}] $cell]
    incr split
  }
}
puts "Clock fanout: $split buffers added to keep every clock driver at 8 pins or fewer"
