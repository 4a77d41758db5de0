# Revision A1 through spare cells

read_db $::env(A1_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out $::env(RESULTS_DIR)

# A0's metal fill on Metal1 to Metal5 makes way for the new wires: take it all out here; the fill stage fills
# those layers again with the same rules once the change is routed, so that the result repeats exactly.
# TopMetal1 is a held layer of the revision and keeps A0's fill as it is.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach fill [$block getFills] {
  if {[lsearch -exact $fill_layers [[$fill getTechLayer] getName]] >= 0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "A1: $removed fill shapes taken out of [join $fill_layers {, }], [llength [$block getFills]] kept"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Find a register by the name that synthesis gave it, with its brackets escaped as the database keeps them
proc register {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "A1: no register $name in the database"
  }
  return $inst
}

proc registers {pattern count} {
  set found {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend found [register [string map [list @ "\[$bit\]"] $pattern]]
  }
  return $found
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "A1: [$inst getName] drives no net"
  }
  return $net
}

# Trace a net back through buffers to the cell or port that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dly* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Snapshot every instance, to show at the end that none was added, moved or resized
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Name the nets that the change reads, with a place for each
set role [dict create]
set point [dict create]
proc take {name inst} {
  dict set ::role $name [output_net $inst]
  dict set ::point $name [centre $inst]
}

set loop u_eq.u_loop
set fed_back [registers "$loop.fed_back@\$_DFF_PN0_" 8]
for {set bit 0} {$bit < 8} {incr bit} {
  take mean$bit [register "$loop.u_mapper.mean\[$bit\]\$_DFF_PN0_"]
  dict set point fed_back$bit [centre [lindex $fed_back $bit]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  take reliability$bit [register "$loop.u_mapper.reliability\[$bit\]\$_DFF_PN0_"]
  take threshold$bit [register "$loop.copy_threshold\[$bit\]\$_DFF_PN0_"]
}

set pulses {}
for {set lane 0} {$lane < 4} {incr lane} {
  take pulse[llength $pulses] [register "u_eq.g_feedforward\[$lane\].u_lane.saturation\$_DFF_PN0_"]
  lappend pulses pulse[llength $pulses]
}
for {set lane 4} {[$block findInst "u_eq.g_feedback\\\[$lane\\\].u_lane.saturation\$_DFF_PN0_"] ne "NULL"} {incr lane} {
  take pulse[llength $pulses] [register "u_eq.g_feedback\[$lane\].u_lane.saturation\$_DFF_PN0_"]
  lappend pulses pulse[llength $pulses]
}
take pulse[llength $pulses] [register "$loop.first_saturation\$_DFF_PN0_"]
lappend pulses pulse[llength $pulses]
puts "A1: [llength $pulses] saturation pulses"

take pending [register "u_regs.read_pending\$_DFFE_PN0P_"]
for {set bit 0} {$bit < 8} {incr bit} {
  take select$bit [register "u_regs.read_select\[$bit\]\$_DFFE_PN0P_"]
}
set read_data [register "u_regs.s_axi_rdata\[3\]\$_DFFE_PN0P_"]
dict set role read_data_old [[$read_data findITerm D] getNet]
dict set point read_data [centre $read_data]
dict set point read_data_old [centre $read_data]

# Take the STATUS clear strobe from the overflow flag's next-state gate, the one input that it shares with underflow's
set overflow [register "u_status.overflow\$_DFF_PN0_"]
set underflow [register "u_status.underflow\$_DFF_PN0_"]
proc gate_inputs {flop} {
  set inst [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dly* [[$inst getMaster] getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set shared {}
foreach net [gate_inputs $overflow] {
  if {$net in [gate_inputs $underflow]} {
    lappend shared $net
  }
}
if {[llength $shared] != 1} {
  error "A1: the overflow and underflow gates share [llength $shared] nets, not one"
}
dict set role clear [lindex $shared 0]
dict set point clear [centre $overflow]
puts "A1: STATUS clear strobe is net [[lindex $shared 0] getName]"

# Collect the free spare cells.
# A spare flop serves only on the free-running core clock and the core reset, as the status flags use.
set core_reset [source_of [[$overflow findITerm RESET_B] getNet]]
set low_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low_\d+$} [$net getName]]} {
    lappend low_nets $net
  }
}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {RESET_B SCD SCE CLK}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && [lsearch -exact $low_nets $net] < 0} {
      set free 0
    }
    if {[$mterm getIoType] eq "OUTPUT" && ![[$inst getMaster] isSequential] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$free && [[$inst getMaster] isSequential]} {
    set free [expr {[source_of [[$inst findITerm CLK] getNet]] eq "port clk" && [source_of [[$inst findITerm RESET_B] getNet]] eq $core_reset}]
  }
  if {$free} {
    lappend spares [list $inst [[$inst getMaster] getName] $group {*}[centre $inst]]
  }
}
puts "A1: [llength $spares] free spare cells"

# Cell choices for each function: master, input pins, output pin, distance penalty in microns.
# An a21oi or nor2 whose other inputs stay tied low serves as an inverter where no inv_1 is near.
set choices [dict create \
  inv   {{sg13g2_inv_1 A Y 0} {sg13g2_a21oi_1 B1 Y 15} {sg13g2_nor2_1 A Y 15}} \
  nand2 {{sg13g2_nand2_1 {A B} Y 0}} \
  nor2  {{sg13g2_nor2_1 {A B} Y 0}} \
  xor2  {{sg13g2_xor2_1 {A B} X 0}} \
  mux2  {{sg13g2_mux2_1 {A0 A1 S} X 0}} \
  a21oi {{sg13g2_a21oi_1 {A1 A2 B1} Y 0}} \
  flop  {{sg13g2_sdfrbpq_1 D Q 0}}]

set used {}
set touched {}
set loads {}
set map [open $out/a1_spare_use.csv w]
puts $map "# Spare cells that revision A1 uses, written by eco/a1_eco.tcl"
puts $map "function,instance,master,group,x_um,y_um"

# Find the free spare of a function nearest to the mean of the given points. A spare beyond the reach of
# an input's driver counts twice the excess, up to 150 um of it, as extra distance, so that a gate stands by
# the gate that feeds it where a spare there is free; an input that needs relays anyway pulls no further.
proc nearest {function keys {inputs {}}} {
  global spares choices used point
  set xs {}
  set ys {}
  foreach key $keys {
    lappend xs [lindex [dict get $point $key] 0]
    lappend ys [lindex [dict get $point $key] 1]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set best_distance 1e9
  foreach choice [dict get $choices $function] {
    lassign $choice master pins output penalty
    foreach spare $spares {
      lassign $spare inst spare_master group sx sy
      if {$spare_master ne $master || [lsearch -exact $used $inst] >= 0} continue
      set distance [expr {hypot($sx - $x, $sy - $y) + $penalty}]
      foreach input $inputs {
        lassign [dict get $point $input] ix iy
        set excess [expr {[span $ix $iy $sx $sy] - [reach [driver_master $input]]}]
        if {$excess > 0} {
          set distance [expr {$distance + 2.0 * min($excess, 150.0)}]
        }
      }
      if {$distance < $best_distance} {
        set best [list $inst $pins $output $group $sx $sy $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Take the free spare nearest to the given points, or to its inputs, wire its inputs and name its output
proc build {name function inputs toward} {
  set sources [lsearch -all -inline -not -exact $inputs low]
  set best [nearest $function [expr {[llength $toward] ? $toward : $sources}] $sources]
  if {$best eq {}} {
    error "A1: no free spare for $name ($function)"
  }
  lassign $best inst pins output group sx sy
  place $name $inst $pins $output $inputs
}

# Use one spare: move each used input from its tie net to its source and name its output
proc place {name inst pins output inputs} {
  global used touched role point block map cell_of loads
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lassign [centre $inst] sx sy
  lappend used $inst
  $inst setDoNotTouch 0
  foreach pin $pins input $inputs {
    if {$input in {low ""}} continue
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $role $input]
    lappend touched [dict get $role $input]
    lappend loads [list $inst $pin $input]
  }

  # A flop keeps its output net, which also feeds the scan chain
  set iterm [$inst findITerm $output]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block a1_$name]
    $iterm connect $net
  }
  lappend touched $net
  dict set role $name $net
  dict set point $name [list $sx $sy]
  dict set cell_of $name $inst
  $inst setDoNotTouch 1
  puts $map [format "%s,%s,%s,%s,%.2f,%.2f" $name [$inst getName] [[$inst getMaster] getName] $group $sx $sy]
}

# Hook a load pin onto a new source
proc rewire {inst pin name} {
  global role touched loads
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $role $name]
  lappend touched [dict get $role $name]
  $inst setDoNotTouch $kept
  lappend loads [list $inst $pin $name]
}

# Route the changed nets later with the flow's layer settings
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_pre.tcl
global_route -start_incremental

# Relays. A wire from a cell of the change, or from an A0 register into a gate of the change, is kept within
# the reach of its driver, measured driver to load along x plus y; a longer connection passes spare relay
# cells on its way: a free inv_1, a free mux2_1 with its select tied low as a buffer, or a free nand2_1 with
# both inputs on the net as an inverter. The reach of each driver is set from the slews of the trial a1-mux2
# on the release 1.4 layout (slow corner, limit 0.50 ns): inv_1 0.555 ns at 375 um and 0.454 ns at 368 um,
# mux2_1 0.503 ns at 318 um, nor2_1 0.577 ns at 196 um and 0.401 ns at 144 um, a21oi_1 0.474 ns at 135 um
# and 0.401 ns at 102 um, xor2_1 0.433 ns at 128 um, nand2_1 0.364 ns at 183 um. Hops of 270 um and more
# there also broke the antenna rule (ratio 209 on Metal4), and waypoints on the straight line left hops of
# up to 484 um where the spares near them had been taken. So the relays of a connection are the chain of
# free relay cells with the least estimated delay in which every hop is within its driver's reach.
set reach_of [dict create sg13g2_inv_1 260 sg13g2_mux2_1 240 sg13g2_nand2_1 170 sg13g2_nor2_1 140 \
  sg13g2_xor2_1 110 sg13g2_a21oi_1 100 sg13g2_sdfrbpq_1 200]
set reach_other 200
# Estimated delay of a relay stage in ns: the cell, and the wire that it drives per um
set stage_delay [dict create sg13g2_inv_1 0.15 sg13g2_mux2_1 0.28 sg13g2_nand2_1 0.22]
set wire_delay 0.0006
# A relay's input pins, all on the relayed net, its output pin, and whether it turns the sense over.
# A nand2_1 with both inputs on one net is an inverter.
set relay_pins [dict create sg13g2_inv_1 {A Y 1} sg13g2_mux2_1 {A0 X 0} sg13g2_nand2_1 {{A B} Y 1}]
set relay_count 0

proc reach {master} {
  return [expr {[dict exists $::reach_of $master] ? [dict get $::reach_of $master] : $::reach_other}]
}

proc driver_master {name} {
  set driver [[dict get $::role $name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "A1: net of $name has no driver"
  }
  return [[[$driver getInst] getMaster] getName]
}

proc span {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc gap {a b} {
  lassign [dict get $::point $a] ax ay
  lassign [dict get $::point $b] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# Relay the net of a name to a point through a chain with an even count of inverters, and return the name at
# the chain's end. The relays with an even count of inverters before them are copies of the source's net.
proc relay_same {name target} {
  global point spares used relay_count stage_delay wire_delay relay_pins copies
  set source $name
  lassign [dict get $point $name] x0 y0
  lassign [dict get $point $target] tx ty
  set first_reach [reach [driver_master $name]]
  if {[span $x0 $y0 $tx $ty] <= $first_reach} {
    return $name
  }
  # Where no free relay is within the source's reach, the first hop goes to the nearest ones, and says so
  set nearest_relay 1e9
  foreach spare $spares {
    lassign $spare inst master group sx sy
    if {[dict exists $relay_pins $master] && [lsearch -exact $used $inst] < 0} {
      set nearest_relay [expr {min($nearest_relay, [span $x0 $y0 $sx $sy])}]
    }
  }
  if {$nearest_relay > $first_reach} {
    puts [format "A1: no free relay within the %.0f um reach of %s; its first hop is %.1f um" $first_reach $name $nearest_relay]
    set first_reach [expr {$nearest_relay + 20.0}]
  }
  set nodes {}
  foreach spare $spares {
    lassign $spare inst master group sx sy
    if {![dict exists $relay_pins $master] || [lsearch -exact $used $inst] >= 0} continue
    lappend nodes [list $inst $master $sx $sy [reach $master] [dict get $stage_delay $master] [lindex [dict get $relay_pins $master] 2]]
  }
  # States are node * 2 + parity; the source reaches the nodes within its driver's reach
  set count [llength $nodes]
  set cost [lrepeat [expr {2 * $count}] 1e9]
  set from [lrepeat [expr {2 * $count}] -1]
  set done [lrepeat [expr {2 * $count}] 0]
  for {set v 0} {$v < $count} {incr v} {
    lassign [lindex $nodes $v] inst master vx vy vreach vdelay flips
    set length [span $x0 $y0 $vx $vy]
    if {$length <= $first_reach} {
      lset cost [expr {2 * $v + $flips}] [expr {$wire_delay * $length + $vdelay}]
    }
  }
  set best 1e9
  set best_state -1
  while 1 {
    set state -1
    set low 1e9
    for {set k 0} {$k < 2 * $count} {incr k} {
      if {![lindex $done $k] && [lindex $cost $k] < $low} {
        set low [lindex $cost $k]
        set state $k
      }
    }
    if {$state < 0 || $low >= $best} break
    lset done $state 1
    set u [expr {$state / 2}]
    set parity [expr {$state % 2}]
    lassign [lindex $nodes $u] inst master ux uy ureach
    set length [span $ux $uy $tx $ty]
    if {$length <= $ureach && !$parity && $low + $wire_delay * $length < $best} {
      set best [expr {$low + $wire_delay * $length}]
      set best_state $state
    }
    for {set v 0} {$v < $count} {incr v} {
      if {$v == $u} continue
      lassign [lindex $nodes $v] inst master vx vy vreach vdelay flips
      set length [span $ux $uy $vx $vy]
      if {$length > $ureach} continue
      set next [expr {2 * $v + ($parity ^ $flips)}]
      set total [expr {$low + $wire_delay * $length + $vdelay}]
      if {$total < [lindex $cost $next]} {
        lset cost $next $total
        lset from $next $state
      }
    }
  }
  if {$best_state < 0} {
    error "A1: no chain of relays within reach from $name to $target"
  }
  set path {}
  for {set state $best_state} {$state >= 0} {set state [lindex $from $state]} {
    set path [linsert $path 0 [expr {$state / 2}]]
  }
  set turned 0
  foreach v $path {
    lassign [lindex $nodes $v] inst master
    lassign [dict get $relay_pins $master] in out flips
    place relay$relay_count $inst $in $out [lrepeat [llength $in] $name]
    set name relay$relay_count
    incr relay_count
    set turned [expr {$turned ^ $flips}]
    if {!$turned} {
      dict lappend copies $source $name
    }
  }
  return $name
}

# Change 1: compare reliability with the threshold, LSB first.
# below(k+1) = differ(k) ? threshold(k) : below(k), so below6 is reliability < threshold.
# The comparison sits beside the mapper's reliability register, near the hold stage that it gates; the
# threshold copies stand by the AXI registers and reach it through relays.
set below low
for {set bit 0} {$bit < 6} {incr bit} {
  build differ$bit xor2 [list reliability$bit threshold$bit] [list reliability$bit]
  build below[expr {$bit + 1}] mux2 [list $below threshold$bit differ$bit] [list reliability$bit]
  set below below[expr {$bit + 1}]
}
build keep_low inv [list below6] [list fed_back0 fed_back1 fed_back2 fed_back4]
build keep_high inv [list below6] [list fed_back3 fed_back5 fed_back6 fed_back7]

# Gate the mean into the hold stage.
# Where no nand2 is left near a hold flop, a nor2 on the inverted mean does the same.
for {set bit 0} {$bit < 8} {incr bit} {
  set keep [expr {$bit in {0 1 2 4} ? "keep_low" : "keep_high"}]
  set near [nearest nand2 [list fed_back$bit]]
  if {$near ne {} && [lindex $near end] < 80.0} {
    build gate_n$bit nand2 [list $keep mean$bit] [list fed_back$bit]
    build fed_back_next$bit inv [list gate_n$bit] [list fed_back$bit]
  } else {
    build mean_n$bit inv [list mean$bit] [list fed_back$bit]
    build fed_back_next$bit nor2 [list below6 mean_n$bit] [list fed_back$bit]
  }
  rewire [lindex $fed_back $bit] D fed_back_next$bit
}

# Change 2: OR the saturation pulses in a tree that joins the nearest two terms first.
# A term is a net and whether it reads 1 on a pulse.
set terms {}
foreach pulse $pulses {
  lappend terms [list $pulse 1]
}
set index 0
while {[llength $terms] > 1} {
  set best {}
  for {set i 0} {$i < [llength $terms]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $terms]} {incr j} {
      set length [gap [lindex $terms $i 0] [lindex $terms $j 0]]
      if {$best eq {} || $length < [lindex $best 2]} {
        set best [list $i $j $length]
      }
    }
  }
  lassign $best i j
  lassign [lindex $terms $i] a a_high
  lassign [lindex $terms $j] b b_high
  set terms [lreplace [lreplace $terms $j $j] $i $i]

  # Meet halfway, with both terms of one polarity
  lassign [dict get $point $a] ax ay
  lassign [dict get $point $b] bx by
  dict set point meet$index [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
  if {$a_high != $b_high} {
    build flip$index inv [list $b] [list meet$index]
    set b flip$index
    set b_high $a_high
  }
  if {$a_high} {
    build join$index nor2 [list $a $b] [list meet$index]
  } else {
    build join$index nand2 [list $a $b] [list meet$index]
  }
  lappend terms [list join$index [expr {!$a_high}]]
  incr index
}

# Keep the flag where the tree ends, as a net that reads 1 on a pulse.
# The tree has a gate on every level while the clear strobe and the read data need only relays, so the flag sits
# at the tree's end rather than at the clear strobe: there the lanes' pulses reached it 0.13 ns late at the slow
# corner on the release 1.2 clock tree.
lassign [lindex $terms 0] root root_high
if {$root_high} {
  dict set role any_saturation [dict get $role $root]
  dict set point any_saturation [dict get $point $root]
} else {
  build any_saturation inv [list $root] [list $root]
}
build flag flop {} [list any_saturation]

# Bring the clear strobe to the flag, inverted: flag_next = any | (flag & ~clear)
build clear_n inv [list clear] [list flag]
build flag_kept_n a21oi {flag clear_n any_saturation} [list flag]
build flag_next inv {flag_kept_n} [list flag]
rewire [dict get $cell_of flag] D flag_next

# Decode a STATUS read (address 0x10) that is pending, and OR the flag into bit 3 of the read data
build select_low01 nor2 {select0 select1} [list read_data]
build select_low23 nor2 {select2 select3} [list read_data]
build select_low56 nor2 {select5 select6} [list read_data]
build select_low7 inv {select7} [list read_data]
build select_miss_a nand2 {select_low01 select_low23} [list read_data]
build select_miss_b nand2 {select_low56 select_low7} [list read_data]
build select_miss_c nand2 {select4 pending} [list read_data]
build select_zero nor2 {select_miss_a select_miss_b} [list read_data]
build flag_n inv [list flag] [list read_data]
build status_flag nor2 {select_miss_c flag_n} [list read_data]
build read_data_n a21oi {select_zero status_flag read_data_old} [list read_data]
build read_data_next inv {read_data_n} [list read_data]
rewire $read_data D read_data_next

# Relay every load beyond its driver's reach, once the gates of the change stand, so that relays take no spare
# that a gate needs by its registers. Each relayed connection keeps its sense. The weakest drivers take their
# relays first, since only the spares of their own group are within their reach; then the longest wires.
set order {}
foreach load $loads {
  lassign $load inst pin name
  lassign [dict get $point $name] x0 y0
  lassign [centre $inst] x y
  lappend order [list [reach [driver_master $name]] [expr {-[span $x0 $y0 $x $y]}] $load]
}
# A load takes the nearest copy of its source's net, its source or a relay of a chain already laid for it.
set copies [dict create]
set far 0
foreach entry [lsort -real -index 0 [lsort -real -index 1 $order]] {
  lassign [lindex $entry 2] inst pin name
  lassign [centre $inst] x y
  set start $name
  set start_span 1e9
  foreach copy [list $name {*}[expr {[dict exists $copies $name] ? [dict get $copies $name] : {}}]] {
    lassign [dict get $point $copy] cx cy
    if {[span $cx $cy $x $y] < $start_span} {
      set start $copy
      set start_span [span $cx $cy $x $y]
    }
  }
  if {$start_span <= [reach [driver_master $start]]} {
    if {$start ne $name} {
      rewire $inst $pin $start
    }
    continue
  }
  dict set point load$far [list $x $y]
  set end [relay_same $start load$far]
  if {$start ne $name} {
    dict lappend copies $name {*}[expr {[dict exists $copies $start] ? [dict get $copies $start] : {}}]
  }
  rewire $inst $pin $end
  incr far
}
puts "A1: $far loads beyond their driver's reach relayed"
close $map

# Count what the change took
set groups {}
set counts [dict create]
foreach inst $used {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lappend groups $group
  dict incr counts [[$inst getMaster] getName]
}
set groups [lsort -unique $groups]
puts "A1: [llength $used] spare cells from [llength $groups] groups ([join $groups {, }])"
dict for {master count} $counts {
  puts "A1:   $master $count"
}

# Drop the old wires of every net whose pins changed
set nets [lsort -unique $touched]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "A1: [llength $nets] nets to route again"

# Route the changed nets on metal only
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt -droute_end_iter 64 -verbose 1

# Show that no instance was added, removed, moved, resized or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $snapshot $name]} {
    puts "A1: added $name"
    incr changed
  } elseif {[dict get $snapshot $name] ne $now} {
    puts "A1: changed $name: [dict get $snapshot $name] -> $now"
    incr changed
  }
  dict unset snapshot $name
}
incr changed [dict size $snapshot]
puts "A1: instances added, removed, moved or resized: $changed"
if {$changed} {
  error "A1: the change is not metal-only"
}

puts "A1: antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/a1_antennas.log]"

# The fill stage fills Metal1 to Metal5 again with A0's rules for those layers and A0's protected nets
# (flow/fill_keepout.py, flow/metal_fill.tcl)
write_db $out/6_0_a1_eco.odb
file copy -force $::env(A1_START_SDC) $out/6_0_a1_eco.sdc
