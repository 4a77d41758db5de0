# AXI clock root delay

# Measure both trees at the slow corner
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]
set axi_latency [mean_clock_arrival axi_clk slow]
puts [format "Clock balance: clk %.3f ns, axi_clk %.3f ns before the root delay" $core_latency $axi_latency]

# Place the chain just inside the core, below the axi_clk pin
set block [ord::get_db_block]
set port [$block findBTerm axi_clk]
set core [$block getCoreArea]
set pin_box [$port getBBox]
set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [$core yMax]] - 20.0}]

# Add buffers between the pin and the tree until the mean arrivals meet.
# The step is measured after each round, and the count is capped to stop a runaway.
set buffer_cell $::env(CLOCK_DELAY_BUFFER)
set step 0.15
set added 0
while {$core_latency - $axi_latency > $step / 2 && $added < 40} {
  set count [expr {max(1, int(($core_latency - $axi_latency) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name axi_clk_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set before $axi_latency
  set axi_latency [mean_clock_arrival axi_clk slow]
  set step [expr {max(0.02, ($axi_latency - $before) / $count)}]
  puts [format "Clock balance: %d buffers, axi_clk %.3f ns, %.3f ns a buffer" $added $axi_latency $step]
}
puts [format "Clock balance: clk %.3f ns, axi_clk %.3f ns, %d buffers at the axi_clk root" $core_latency $axi_latency $added]
