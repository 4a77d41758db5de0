# Revision A1 change 1 through spare cells

set out $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Find registers by the name that synthesis gave them
proc registers {pattern count} {
  set found {}
  for {set bit 0} {$bit < $count} {incr bit} {
    set name [string map [list @ "\\\[$bit\\\]"] $pattern]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      return {}
    }
    lappend found $inst
  }
  return $found
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName] drives no net"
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

# Record every net's routed length, to count later the nets that the router changed
proc lengths {file} {
  report_wire_length -net * -detailed_route -file $file
  set found [dict create]
  set stream [open $file]
  foreach line [lrange [split [read $stream] \n] 1 end] {
    if {[llength $line] >= 3} {
      dict set found [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream
  return $found
}
set before [lengths $out/a0_wire_length.csv]

# Snapshot every instance to prove later that none was added, moved or resized
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Look up the hold stage and its sources
set loop u_eq.u_loop
set fed_back [registers "$loop.fed_back@\$_DFF_PN0_" 8]
set mean [registers "$loop.u_mapper.mean@\$_DFF_PN0_" 8]
set closeness [registers "$loop.u_mapper.closeness@\$_DFF_PN0_" 7]
set outer [$block findInst "$loop.u_mapper.outer\$_DFF_PN0_"]
set setting [registers "u_regs.setting_threshold@\$_DFF_PN0_" 6]
set copy_gate [$block findInst "$loop.u_copy_gate.u_gate"]
foreach {what list} [list fed_back $fed_back mean $mean closeness $closeness outer $outer setting_threshold $setting copy_gate $copy_gate] {
  if {[llength $list] == 0 || $list eq "NULL"} {
    error "ECO: no $what in the database"
  }
}

# Nets by role, the start of the patch
set role [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set role mean$bit [output_net [lindex $mean $bit]]
  dict set point fed_back$bit [centre [lindex $fed_back $bit]]
  dict set point mean$bit [centre [lindex $mean $bit]]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set role closeness$bit [output_net [lindex $closeness $bit]]
  dict set point closeness$bit [centre [lindex $closeness $bit]]
}
dict set role outer [output_net $outer]
dict set point outer [centre $outer]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set role setting$bit [output_net [lindex $setting $bit]]
  dict set point setting$bit [centre [lindex $setting $bit]]
}
dict set role copy_enable [[$copy_gate findITerm GATE] getNet]
dict set point copy_enable [centre $copy_gate]

# Use the kept reliability and threshold copy where the database still holds them
set reliability [registers "$loop.u_mapper.reliability@\$_DFF_PN0_" 6]
set threshold [registers "$loop.copy_threshold@\$_DFF_PN0_" 6]
set restore [expr {[llength $reliability] == 0 || [llength $threshold] == 0}]
if {$restore} {
  puts "ECO: the reliability and threshold copy registers are not in the database, so spare flops restore them"
} else {
  for {set bit 0} {$bit < 6} {incr bit} {
    dict set role reliability$bit [output_net [lindex $reliability $bit]]
    dict set role threshold$bit [output_net [lindex $threshold $bit]]
    dict set point reliability$bit [centre [lindex $reliability $bit]]
    dict set point threshold$bit [centre [lindex $threshold $bit]]
  }
}

# Collect the free spare cells.
# A spare flop serves only on the core clock and the core reset, as the registers that it restores.
set core_reset [source_of [[[lindex $fed_back 0] findITerm RESET_B] getNet]]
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
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {RESET_B SCD SCE}} continue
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
puts "ECO: [llength $spares] free spare cells"

# Cell choices for each function: master, input pins, output pin, distance penalty in microns.
# An a21oi or nor2 whose other inputs stay tied low serves as an inverter where no inv_1 is near.
set choices [dict create \
  inv   {{sg13g2_inv_1 A Y 0} {sg13g2_a21oi_1 B1 Y 15} {sg13g2_nor2_1 A Y 15}} \
  nand2 {{sg13g2_nand2_1 {A B} Y 0}} \
  nor2  {{sg13g2_nor2_1 {A B} Y 0}} \
  xor2  {{sg13g2_xor2_1 {A B} X 0}} \
  mux2  {{sg13g2_mux2_1 {A0 A1 S} X 0}} \
  flop  {{sg13g2_sdfrbpq_1 D Q 0}}]

set used {}
set touched {}
set map [open $out/a1_spare_map.txt w]

# Find the free spare of a function nearest to the mean of the given points
proc nearest {function keys} {
  global spares choices used point
  set xs {}
  set ys {}
  foreach key $keys {
    if {[dict exists $point $key]} {
      lappend xs [lindex [dict get $point $key] 0]
      lappend ys [lindex [dict get $point $key] 1]
    }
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
  global used touched role point block map cell_of part part_of
  set best [nearest $function [expr {[llength $toward] ? $toward : $inputs}]]
  if {$best eq {}} {
    error "ECO: no free spare for $name ($function)"
  }
  lassign $best inst pins output group sx sy
  lappend used $inst
  $inst setDoNotTouch 0

  # Move each used input from its tie net to the source
  foreach pin $pins input $inputs {
    if {$input in {low ""}} continue
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $role $input]
    lappend touched [dict get $role $input]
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
  dict set part_of $inst $part
  if {$function ne "flop"} {
    $inst setDoNotTouch 1
  }
  puts $map [format "%-22s %-16s %-16s group %s at %.1f %.1f" $name [$inst getName] [[$inst getMaster] getName] $group $sx $sy]
}

# Hook a load pin onto a new source
proc rewire {inst pin name} {
  global role touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [dict get $role $name]
  lappend touched [dict get $role $name]
}

# Route changed nets later with the flow's layer settings
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_pre.tcl
global_route -start_incremental

# Restore the reliability register and the threshold copy on spare flops.
# The threshold copy holds its value through a mux, since the spare flops sit on the free-running clock.
# Its flops sit between the mapper and the copy clock gate, because the long wires from the register file broke the antenna rule when they reached the mapper.
# An inverter beside the copy clock gate drives the mux selects, to keep their wire off the gate's enable.
set part restore
if {$restore} {
  for {set bit 0} {$bit < 6} {incr bit} {
    build reliability$bit flop {} [list closeness$bit mean$bit]
  }
  for {set bit 0} {$bit < 6} {incr bit} {
    build threshold$bit flop {} [list reliability$bit copy_enable]
  }
  build select_n nor2 {outer closeness6} {}
  for {set bit 0} {$bit < 6} {incr bit} {
    build closeness_n$bit inv [list closeness$bit] [list reliability$bit]
    build reliability_next$bit nand2 [list closeness_n$bit select_n] [list reliability$bit]
    rewire [dict get $cell_of reliability$bit] D reliability_next$bit
  }
  build copy_hold inv [list copy_enable] {}
  for {set bit 0} {$bit < 6} {incr bit} {
    build threshold_next$bit mux2 [list setting$bit threshold$bit copy_hold] [list threshold$bit]
    rewire [dict get $cell_of threshold$bit] D threshold_next$bit
  }
}

# Compare reliability with the threshold, LSB first: below(k+1) = differ(k) ? threshold(k) : below(k)
set part gate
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
close $map

# Count what the patch took
set groups {}
set counts [dict create]
foreach inst $used {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lappend groups $group
  dict incr counts [[$inst getMaster] getName]
}
set groups [lsort -unique $groups]
puts "ECO: [llength $used] spare cells from [llength $groups] groups ([join $groups {, }])"
dict for {master count} $counts {
  puts "ECO:   $master $count"
}

# Drop the old wires of every net whose pins changed
set nets {}
foreach net $touched {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $nets] nets to route again"

# Route the changed nets on metal only
global_route -end_incremental
detailed_route -output_drc $out/a1_route_drc.rpt -output_maze $out/a1_maze.log -verbose 1

# Prove that no instance was added, removed, moved, resized or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $snapshot $name]} {
    puts "ECO: added $name"
    incr changed
  } elseif {[dict get $snapshot $name] ne $now} {
    puts "ECO: changed $name: [dict get $snapshot $name] -> $now"
    incr changed
  }
  dict unset snapshot $name
}
incr changed [dict size $snapshot]
puts "ECO: instances added, removed, moved or resized: $changed"

# Report router violations, antennas and rerouted nets
set violations 0
set report [open $out/a1_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "ECO: router violations: $violations"
puts "ECO: antenna violations: [check_antennas -report_file $out/a1_antennas.log]"
set after [lengths $out/a1_wire_length.csv]
set longest {0 none}
foreach net $nets {
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $after $name] && [dict get $after $name] > [lindex $longest 0]} {
    set longest [list [dict get $after $name] $name]
  }
}
set rerouted 0
dict for {name length} $after {
  if {![dict exists $before $name] || abs([dict get $before $name] - $length) > 0.005} {
    incr rerouted
  }
}
puts "ECO: longest net of the patch: [lindex $longest 1] [lindex $longest 0] um"
puts "ECO: nets whose routed length changed: $rerouted of [dict size $after] (the patch touched [llength $nets])"

write_db $out/a1_trial.odb

# Write each part of the patch as a module, cut at registers and at nets from A0's logic, for the equivalence proof
set names_of [dict create]
dict for {name net} $role {
  dict set names_of [$net getName] $name
}
proc port {name} {
  if {[regexp {^(\w+?)(\d+)$} $name -> base bit]} {
    return "$base\[$bit\]"
  }
  return $name
}
set internal [dict create gate {} restore {}]
set patch [open $out/a1_patch.v w]
puts $patch "// Written by eco/a1_change1_trial.tcl from the routed database"
foreach part {gate restore} {
  set width [dict create]
  set body {}
  set index 0
  foreach inst $used {
    if {[dict get $part_of $inst] ne $part || [[$inst getMaster] isSequential]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
      if {[lsearch -exact $low_nets $net] >= 0} {
        lappend pins ".[$mterm getName](1'b0)"
        continue
      }
      set name [dict get $names_of [$net getName]]
      set driver [$net getFirstOutput]
      set inside [expr {$driver ne "NULL" && [lsearch -exact $used [$driver getInst]] >= 0 && ![[[$driver getInst] getMaster] isSequential] && [dict get $part_of [$driver getInst]] eq $part}]
      set direction ""
      if {[$mterm getIoType] eq "INPUT" && !$inside} {
        set direction input
      }
      if {[regexp {^(fed_back|reliability|threshold)_next\d$} $name]} {
        set direction output
      }
      if {$direction ne ""} {
        regexp {^(\w+?)(\d*)$} $name -> base bit
        set size [expr {$bit eq "" ? 0 : $bit + 1}]
        if {![dict exists $width $base] || [lindex [dict get $width $base] 1] < $size} {
          dict set width $base [list $direction $size]
        }
        set name [port $name]
      }
      lappend pins ".[$mterm getName]($name)"
    }
    lappend body "  [[$inst getMaster] getName] cell$index ([join $pins {, }]);"
    incr index
  }
  if {$index == 0} continue
  set ports {}
  dict for {base entry} $width {
    lassign $entry direction size
    lappend ports [expr {$size ? "$direction \[[expr {$size - 1}]:0\] $base" : "$direction $base"}]
  }
  puts $patch "module a1_$part ([join $ports {, }]);"
  foreach line $body {
    foreach wire [regexp -all -inline {\((\w+)\)} $line] {
      if {[string index $wire 0] ne "("} {
        dict set internal $part $wire 1
      }
    }
  }
  foreach wire [dict keys [dict get $internal $part]] {
    if {![regexp {^(\w+?)(\d*)$} $wire -> base] || ![dict exists $width $base]} {
      puts $patch "  wire $wire;"
    }
  }
  puts $patch [join $body \n]
  puts $patch "endmodule"
  puts "ECO: patch part $part of $index gates, ports [join $ports {, }]"
}
close $patch
