# Hand-off package read-back

set package $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "handoff-readback: miss, $text"
}

# Run one read, and count an error or any warning that it prints as a miss
proc read_view {label body} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $body} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    regexp -line {^\[ERROR [^]]*\] (.*)$} $output -> message
    miss "$label: $message"
    return 0
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $output]
  if {$warnings > 0} {
    miss "$label: $warnings warnings"
    return 0
  }
  puts "handoff-readback: read $label"
  return 1
}

# Check that the package holds this corner's files
set shared_files {vauxite.gds vauxite.lef vauxite.v vauxite_func.sdc vauxite_shift.sdc vauxite_spares.csv vauxite_scan_chains.txt}
set corner_files [list vauxite_$corner.lib vauxite_$corner.spef]
foreach name [concat $shared_files $corner_files] {
  if {![file isfile [file join $package $name]]} {
    miss "no file $name in $package"
  }
}

# List the views that no session reads back
set read_patterns {vauxite.lef vauxite.v vauxite_*.lib vauxite_*.spef vauxite_*.sdc vauxite_spares.csv vauxite_scan_chains.txt}
set unread {}
foreach path [lsort [glob -nocomplain -directory $package -type f *]] {
  set name [file tail $path]
  set known 0
  foreach pattern $read_patterns {
    if {[string match $pattern $name]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unread $name
  }
}
puts "handoff-readback: not read back: [expr {[llength $unread] ? [join $unread {, }] : {none}}]"

# Read the kit at this corner.
# The fast corners of the cells and the SRAMs differ in temperature, as the kit ships them.
set conditions [dict get {
  slow {1p08V_125C 1p08V_125C}
  typ {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
} $corner]
lassign $conditions cell_condition sram_condition
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach macro $::env(HANDOFF_SRAMS) {
  read_lef $sram_dir/lef/$macro.lef
  read_liberty $sram_dir/lib/${macro}_${corner}_$sram_condition.lib
}

# Read the abstract and the timing model
set lef_read [read_view vauxite.lef {read_lef [file join $package vauxite.lef]}]
set lib_read [read_view vauxite_$corner.lib {read_liberty [file join $package vauxite_$corner.lib]}]

# Collect the signal pins of the LEF macro
set lef_pins {}
set lef_supplies {}
set master [[ord::get_db] findMaster vauxite]
if {$lef_read && $master eq "NULL"} {
  miss "vauxite.lef has no macro vauxite"
} elseif {$lef_read} {
  if {[$master getType] ne "BLOCK"} {
    miss "macro vauxite is of class [$master getType], not BLOCK"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getSigType]
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  puts "handoff-readback: LEF macro vauxite, [dict size $lef_pins] signal pins"
}

# Collect the bit pins of the Liberty cell
set lib_pins {}
set library [sta::find_liberty vauxite_$corner]
set cell NULL
if {$library ne "NULL"} {
  set cell [$library find_liberty_cell vauxite]
}
if {$lib_read && $cell eq "NULL"} {
  miss "vauxite_$corner.lib has no cell vauxite in library vauxite_$corner"
} elseif {$lib_read} {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set lib_pins [$bit name] [string map {bidirect inout} [sta::liberty_port_direction $bit]]
    }
  }
  $ports finish
  puts "handoff-readback: Liberty cell vauxite_$corner/vauxite, [dict size $lib_pins] signal pins"
}

# Link the netlist against the kit and collect its top-level ports
set netlist_ports {}
set linked [read_view vauxite.v {
  read_verilog [file join $package vauxite.v]
  link_design vauxite
}]
if {$linked} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  puts "handoff-readback: netlist module vauxite, [dict size $netlist_ports] ports, [llength [$block getInsts]] instances"
}

# Compare each view's pins with the netlist's ports
if {$linked} {
  foreach {label pins} [list "LEF macro" $lef_pins "Liberty cell" $lib_pins] {
    if {[dict size $pins] == 0} continue
    foreach name [lsort -dictionary [dict keys $netlist_ports]] {
      if {![dict exists $pins $name]} {
        miss "port $name of the netlist is not in the $label"
      } elseif {[dict get $pins $name] ne [dict get $netlist_ports $name]} {
        miss "port $name is [dict get $netlist_ports $name] in the netlist, [dict get $pins $name] in the $label"
      }
    }
    foreach name [lsort -dictionary [dict keys $pins]] {
      if {[dict exists $lef_supplies $name]} {
        miss "pin $name is a signal [dict get $pins $name] in the $label, a [dict get $lef_supplies $name] pin in the LEF macro"
      } elseif {![dict exists $netlist_ports $name]} {
        miss "pin $name of the $label is not a port of the netlist"
      }
    }
  }
}

# Compare the LEF macro with the Liberty cell directly, for when the netlist did not link
if {!$linked && [dict size $lef_pins] > 0 && [dict size $lib_pins] > 0} {
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]]] {
    if {![dict exists $lef_pins $name]} {
      miss "pin $name of the Liberty cell is not in the LEF macro"
    } elseif {![dict exists $lib_pins $name]} {
      miss "pin $name of the LEF macro is not in the Liberty cell"
    } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
      miss "pin $name is [dict get $lef_pins $name] in the LEF macro, [dict get $lib_pins $name] in the Liberty cell"
    }
  }
}

# Read the parasitics onto the netlist.
# A driver without parasitics counts only when its net has a load, because extraction writes no net without wires.
if {$linked && [read_view vauxite_$corner.spef {read_spef [file join $package vauxite_$corner.spef]}]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated -1
  }
  set loaded {}
  set listed 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    if {[string first / $name] >= 0} {
      set driver [$block findITerm $name]
    } else {
      set driver [$block findBTerm $name]
    }
    if {$driver eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loaded $name
        break
      }
    }
  }
  if {$listed != $unannotated} {
    miss "report_parasitic_annotation gave $listed names for $unannotated unannotated drivers"
  } elseif {[llength $loaded] > 0} {
    miss "[llength $loaded] loaded drivers without parasitics in vauxite_$corner.spef, first [lindex $loaded 0]"
  } else {
    puts "handoff-readback: every loaded driver has parasitics"
  }
}

# Read the constraints of each mode
if {$linked} {
  foreach mode {func shift} {
    read_view vauxite_$mode.sdc {read_sdc [file join $package vauxite_$mode.sdc]}
  }
}

# Check the spare cell map against the netlist
set map_path [file join $package vauxite_spares.csv]
if {$linked && [file isfile $map_path]} {
  set map [open $map_path]
  set rows [split [string trimright [read $map] "\n"] "\n"]
  close $map
  set rows [lsearch -all -inline -not -glob $rows "#*"]
  if {[lindex $rows 0] ne "group,instance,master,x_um,y_um,orientation,state,nets"} {
    miss "vauxite_spares.csv has no header line"
  } elseif {[llength $rows] < 2} {
    miss "vauxite_spares.csv lists no spare cells"
  } else {
    set wrong 0
    foreach row [lrange $rows 1 end] {
      lassign [split $row ,] group name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        incr wrong
        if {$wrong == 1} {
          miss "spare cell $name ($master) of vauxite_spares.csv is not in the netlist"
        }
      }
    }
    if {$wrong > 1} {
      miss "[expr {$wrong - 1}] more spare cells of vauxite_spares.csv are not in the netlist"
    }
    puts "handoff-readback: read vauxite_spares.csv, [expr {[llength $rows] - 1}] spare cells"
  }
}

# Check the scan chain report against the netlist: every listed flop is there
set chains_path [file join $package vauxite_scan_chains.txt]
if {$linked && [file isfile $chains_path]} {
  set stream [open $chains_path]
  set chains 0
  set flops 0
  set wrong {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "chain *" $line]} {
      incr chains
    } elseif {$line ne "" && $chains > 0} {
      incr flops
      # The report names instances as the database does, with the netlist's escapes
      if {[$block findInst $line] eq "NULL"} {
        lappend wrong $line
      }
    }
  }
  close $stream
  if {$chains == 0 || $flops == 0} {
    miss "vauxite_scan_chains.txt lists no chain"
  } elseif {[llength $wrong] > 0} {
    miss "[llength $wrong] flops of vauxite_scan_chains.txt are not in the netlist, first [lindex $wrong 0]"
  }
  puts "handoff-readback: read vauxite_scan_chains.txt, $chains chains, $flops flops"
}

# Report the corner
if {[llength $misses] > 0} {
  puts "handoff-readback: FAIL $corner, [llength $misses] misses in $package"
  exit 1
}
puts "handoff-readback: PASS $corner, abstract, timing model, netlist, parasitics, constraints, spare map and scan chains of $package agree"
