# Scan chains

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Port that a net comes from, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the flops, each with its clock and place
# A synchronizer's first stage must not end a chain, since its output would then reach a port.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
  if {[$inst findITerm SCE] eq "NULL"} {
    error "Scan: [$inst getName] ([$master getName]) is no scan flop"
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk axi_clk}} {
    error "Scan: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  if {[source_port [[$inst findITerm D] getNet]] in $::env(ASYNC_INPUTS)} {
    lappend first_stages $inst
  }
}

# Order a set of flops from the south edge up its west half and back down its east half
proc chain_order {flops} {
  set count [llength $flops]
  set flops [lsort -real -index 2 $flops]
  set west [lrange $flops 0 [expr {$count / 2 - 1}]]
  set east [lrange $flops [expr {$count / 2}] end]
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(4.0, 2.0 * sqrt($area / $count))}]
  set order {}
  foreach half [list $west $east] direction {1 -1} {
    set keyed {}
    foreach flop $half {
      set row [expr {int([lindex $flop 3] / $band)}]
      set along [expr {$row % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend keyed [list [expr {$direction * $row}] $along $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Net that loads of an input port connect to, behind its port buffer
proc port_load_net {port} {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[llength $loads] > 0} {
    error "Scan: $port already drives logic"
  }
  # Keep brackets out of the new names, since parasitics and power tools escape them differently
  set plain [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master ${plain}_buffer]
  set output [odb::dbNet_create $block ${plain}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
  upvar block block
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_q]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Drive an output port from a net, replacing its tie cell
proc drive_port {port net} {
  upvar block block buffer_master buffer_master
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set tie [$input getFirstOutput]
    [$buffer findITerm A] disconnect
    if {$tie ne "NULL" && [llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $input
    }
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] {}} $port]_buffer]
    [$buffer findITerm X] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net
}

# Move the flop nearest a scan port to one end of its chain, to keep the port's wire short
proc move_nearest {chain port end} {
  upvar block block micron micron
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set best 0
  set best_distance 1e9
  set index 0
  foreach flop $chain {
    set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $chain $best]
  return [linsert [lreplace $chain $best $best] $end $flop]
}

# Split the core flops into strips from west to east, one chain each, and keep the AXI flops apart
set core_flops [lsort -real -index 2 [lsearch -all -inline -exact -index 1 $flops clk]]
set axi_flops [lsearch -all -inline -exact -index 1 $flops axi_clk]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * [llength $core_flops] / $core_chains}]
  set last [expr {($i + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $axi_flops]

# Stitch each chain from scan_in to scan_out
set scan_enable [port_load_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set chain [move_nearest $chain scan_in\[$index\] 0]
  set chain [move_nearest $chain scan_out\[$index\] end]
  set insts [lmap flop $chain {lindex $flop 0}]
  if {[lindex $insts end] in $first_stages} {
    set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
  }
  set previous [port_load_net scan_in\[$index\]]
  set length 0.0
  set last_place {}
  foreach inst $insts {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  drive_port scan_out\[$index\] $previous
  foreach flop $chain {
    lassign $flop inst clock x y
    if {[llength $last_place] > 0} {
      set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
    }
    set last_place [list $x $y]
  }
  set clock [lindex $chain 0 1]
  puts $report "chain $index $clock [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan: chain %d on %s, %d flops, %.1f mm" $index $clock [llength $insts] [expr {$length / 1000.0}]]
  incr index
}
close $report
