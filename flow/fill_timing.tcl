# Timing with the metal fill counted

# Neither this flow's extraction nor sign-off's reads metal fill, so time the block twice at one corner:
# once as extracted, and once with every fill shape drawn as a grounded special wire. Grounded fill couples
# more than floating fill does, so the second figure bounds the fill's effect from above.
# One mode per run (FILL_TIMING_MODE); a later mode at the same corner reads the parasitics that the first wrote.
read_db $::env(FILL_TIMING_ODB)
source [file join $::env(FLOW_DIR) cut_resistance.tcl]
set block [ord::get_db_block]

set corner $::env(FILL_TIMING_CORNER)
set spef $::env(FILL_TIMING_OUT)/${corner}_$::env(FILL_TIMING_GROUNDED).spef
set extract [expr {![file exists $spef]}]

# Draw the fill as grounded wires
if {$extract && $::env(FILL_TIMING_GROUNDED)} {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
    incr count
  }
  puts "Fill timing: $count fill shapes drawn as grounded wires"
}

# Extract and time at one corner
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Spread the nominal capacitance to the corner as sign-off does
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]
puts "Fill timing: $corner corner, $::env(FILL_TIMING_MODE) mode, fill grounded $::env(FILL_TIMING_GROUNDED)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Worst setup and hold slack at the data pins of each unit's registers and memories, first matching prefix
set units {
  feed-forward-lanes u_eq.g_feedforward
  feedback-lanes u_eq.g_feedback
  lane-sum u_eq.u_sum
  recursion-loop u_eq.u_loop
  equalizer-other u_eq.
  decoder u_decoder.
  alignment u_align.
  registers u_regs.
  output u_output.
  other {}
}
set endpoints [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13*" *] -filter "direction==input"]]
foreach check {max min} {
  set worst [dict create]
  foreach pin $endpoints {
    set slack [get_property $pin slack_$check]
    if {$slack eq "INF"} {
      continue
    }
    set name [get_full_name $pin]
    foreach {unit prefix} $units {
      if {[string first $prefix $name] == 0} {
        break
      }
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $name]
    }
  }
  foreach {unit prefix} $units {
    if {[dict exists $worst $unit]} {
      lassign [dict get $worst $unit] slack name
      puts [format "unit %s %-19s %8.4f  %s" $check $unit $slack $name]
    }
  }
}
