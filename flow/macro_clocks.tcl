# SRAM clock pins on register leaves

set block [ord::get_db_block]
set fanout_limit 8
set reach [ord::microns_to_dbu $::env(MACRO_CLOCK_REACH)]

# Check that a net reaches the clock port through buffers only
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Loads of a leaf: flop clock pins and the tree builder's dummy loads, whose outputs are open
# Returns the count of flops and the dummy loads, or nothing where the net drives anything else.
proc leaf_loads {net} {
  set flops 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set open 1
    foreach other [$load getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set open 0
      }
    }
    if {[[$load getMaster] isSequential] && [$load findITerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } elseif {$open} {
      lappend dummies $load
    } else {
      return {}
    }
  }
  return [list $flops $dummies]
}

# Group the pins by macro
set pins_of {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin port
  dict lappend pins_of $name $pin
  set port_of($name) $port
}

# Every ungated register leaf of each clock port
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set loads [leaf_loads $net]
  if {[llength $loads] == 0} continue
  dict set leaves [$net getName] $loads
}

dict for {name pins} $pins_of {
  set macro [$block findInst $name]
  set port $port_of($name)

  # Count the interface flops on each leaf: those that drive a macro input or take a macro output
  set shared {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $macro || ![[$flop getMaster] isSequential] || [$flop findITerm CLK] eq "NULL"} continue
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf ne "NULL"} {
        dict incr shared [$leaf getName]
      }
    }
  }

  # Leaves with room for the pins, counting dummy loads as room
  set box [[$macro findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set far {}

  # A full leaf that clocks most of the interface flops lends its parent net to a leaf buffer of the macro's own,
  # beside the clock pins, so that the macro still sees the leaf level's arrival
  set best {}
  dict for {leaf_name loads} $leaves {
    if {![dict exists $shared $leaf_name]} continue
    set leaf [$block findNet $leaf_name]
    if {![ungated $leaf $port]} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $reach} {
      lappend best [list [dict get $shared $leaf_name] $distance $leaf_name]
    }
  }
  if {[llength $best] > 0} {
    lassign [lindex [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $best]] 0] count distance leaf_name
    lassign [dict get $leaves $leaf_name] flops dummies
    set parent [[[[$block findNet $leaf_name] getFirstOutput] getInst] findITerm A]
    set parent [expr {$parent eq "NULL" ? "NULL" : [$parent getNet]}]
    if {$flops + [llength $pins] > $fanout_limit && $parent ne "NULL" && [llength [$parent getITerms]] - 1 < $fanout_limit} {
      set macro_box [$macro getBBox]
      set side [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] macro_clock_buffer_$name]
      $buffer setLocation $x [expr {$y + $side * [ord::microns_to_dbu 12.0]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block macro_clock_net_$name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      foreach pin $pins {
        [$macro findITerm $pin] connect $net
      }
      puts [format "Macro clocks: %s %s on a leaf buffer of their own under %s, whose leaf %s has %d interface flops and is full" \
        $name $pins [$parent getName] $leaf_name $count]
      continue
    }
  }

  # Otherwise a leaf with room
  dict for {leaf_name loads} $leaves {
    lassign $loads flops dummies
    if {$flops + [llength $pins] > $fanout_limit} continue
    set leaf [$block findNet $leaf_name]
    if {![ungated $leaf $port]} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set count [expr {[dict exists $shared $leaf_name] ? [dict get $shared $leaf_name] : 0}]
    if {$distance <= $reach} {
      lappend near [list $count $distance $leaf_name]
    } else {
      lappend far [list $count $distance $leaf_name]
    }
  }

  # Take the leaf within reach with the most interface flops, else the nearest one
  if {[llength $near] > 0} {
    set choice [lindex [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $near]] 0]
  } elseif {[llength $far] > 0} {
    set choice [lindex [lsort -integer -index 1 $far] 0]
  } else {
    error "Macro clocks: no leaf of $port has room for $name"
  }
  lassign $choice count distance leaf_name
  set leaf [$block findNet $leaf_name]

  # Give up dummy loads where the leaf would pass the fanout limit, then join the pins
  lassign [dict get $leaves $leaf_name] flops dummies
  set excess [expr {max(0, [llength [$leaf getITerms]] - 1 + [llength $pins] - $fanout_limit)}]
  foreach dummy [lrange $dummies 0 [expr {$excess - 1}]] {
    odb::dbInst_destroy $dummy
  }
  foreach pin $pins {
    [$macro findITerm $pin] connect $leaf
  }
  dict set leaves $leaf_name [list [expr {$flops + [llength $pins]}] [lrange $dummies $excess end]]
  puts [format "Macro clocks: %s %s on %s, %d interface flops there, %.0f um from its driver, %d sinks" \
    $name $pins $leaf_name $count [ord::dbu_to_microns $distance] [expr {[llength [$leaf getITerms]] - 1}]]
}
