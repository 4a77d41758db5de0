# After the clock tree

# Drive each clock's trunk from a buffer at its pin, and put the SRAMs back on register leaves
source [file join $::env(FLOW_DIR) clock_root.tcl]
source [file join $::env(FLOW_DIR) macro_clocks.tcl]

# Split drivers over the fanout limit, balance the gated branches, then delay the AXI tree to match the core tree
source [file join $::env(FLOW_DIR) clock_split.tcl]
source [file join $::env(FLOW_DIR) clock_gate_balance.tcl]
source [file join $::env(FLOW_DIR) clock_balance.tcl]

# Time the ports again, now from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/vauxite_flow.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement

# Trim the AXI delay chain after legalization, then repair hold again
source [file join $::env(FLOW_DIR) clock_balance_trim.tcl]
estimate_parasitics -placement
repair_timing_helper -hold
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
