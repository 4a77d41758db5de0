# After the clock tree

# Put the SRAMs back on the register tree, then delay the AXI tree to match the core tree
source [file join $::env(FLOW_DIR) macro_clocks.tcl]
source [file join $::env(FLOW_DIR) clock_balance.tcl]

# Split clock nets that drive more than eight pins
# The tree builder leaves a few gated branches with one buffer driving 16 pins, beyond the kit's fanout limit of 8.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] && ![string match sg13g2_slgcp* $master_name]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getName]
      }
    }
    if {[llength $loads] <= 8} continue
    set buffer_cell [expr {[string match sg13g2_slgcp* $master_name] ? "sg13g2_buf_16" : $master_name}]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      insert_buffer -load_pins [lrange $loads $first [expr {$first + 7}]] -buffer_cell $buffer_cell \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
      incr split
    }
  }
}
puts "Clock fanout: $split buffers added to keep every clock driver at 8 pins or fewer"

# Time the ports again, now from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/vauxite_flow.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# Record the latencies and slack after repair
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
foreach corner $::env(CORNERS) {
  set core_latency [mean_clock_arrival clk $corner]
  set axi_latency [mean_clock_arrival axi_clk $corner]
  puts $report [format "%s clk %.3f axi_clk %.3f difference %.3f ns" $corner $core_latency $axi_latency [expr {$core_latency - $axi_latency}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_balance.txt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
