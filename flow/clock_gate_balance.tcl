# Clock gate branch balance

# The tree builder balances a gated branch against the free leaves only roughly: at the slow corner the
# registers behind the eleven large gates (96 to 140 registers, three buffer levels) came 0.2 to 0.3 ns early and
# the small ones (20 registers, two levels) up to 0.15 ns late. Each branch is moved here towards the mean arrival
# of the clock's ungated registers: a late branch's gate takes its clock one tree level higher where that is
# nearer, and an early branch gets delay buffers in front of the gate's clock pin.
set block [ord::get_db_block]
set clock_name $::env(CLOCK_GATE_BALANCE_CLOCK)
set tolerance $::env(CLOCK_GATE_BALANCE_TOLERANCE)
set fanout_limit 8

# Registers reached from a net through buffers
proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend pins $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[branch_pins [$output getNet]]
      }
    }
  }
  return $pins
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Find the clock gates by query: sequential cells whose output carries the clock
estimate_parasitics -placement
sta::find_timing
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [get_pins [$output getName]]]} {
      lappend gates $inst
    }
  }
}

# Registers behind each gate, and the free registers of the clock
set gated {}
foreach gate $gates {
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach iterm [branch_pins [$output getNet]] {
        dict set gated [$iterm getName] 1
      }
      set branch([$gate getName]) [branch_pins [$output getNet]]
    }
  }
}
set free {}
foreach register [all_registers -clock $clock_name -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[lsearch -exact $gates $inst] >= 0} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && ![dict exists $gated [$clock_pin getName]]} {
    lappend free $clock_pin
  }
}
set target [mean_arrival $free]
puts [format "Clock gate balance: %d gates, %d free registers of %s at %.3f ns" [llength $gates] [llength $free] $clock_name $target]

# Move late branches one level up the tree where that lands nearer the target
set moved 0
foreach gate $gates {
  set late [expr {[mean_arrival $branch([$gate getName])] - $target}]
  if {$late <= $tolerance} continue
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $fanout_limit} continue
  set gain [expr {[arrival $clock_pin] - [arrival [[$driver getInst] findITerm A]]}]
  if {abs($late - $gain) >= $late} continue
  $clock_pin disconnect
  $clock_pin connect $parent
  incr moved
  # A buffer left without a load goes
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
  }
}
estimate_parasitics -placement

# Delay early branches in steps of one buffer, measured after each round
set step 0.12
set added 0
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach gate $gates {
    set early [expr {$target - [mean_arrival $branch([$gate getName])]}]
    set count [expr {int(floor($early / $step + 0.5))}]
    if {$early <= $tolerance || $count < 1} continue
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins [list [[$gate findITerm CLK] getName]] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_gate_delay_$added
      incr added
      incr inserted
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}

# Record the branches against the target
set target [mean_arrival $free]
set worst 0.0
foreach gate $gates {
  set offset [expr {[mean_arrival $branch([$gate getName])] - $target}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts [format "Clock gate balance: %d gates moved up, %d delay buffers, free registers at %.3f ns, worst branch %+.3f ns" \
  $moved $added $target $worst]
