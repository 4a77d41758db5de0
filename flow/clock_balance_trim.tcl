# AXI clock chain trim

# Legalization spreads the delay chain's buffers away from the pin, which adds wire to every stage and made the
# AXI tree up to 0.06 ns later than it was balanced. Take a buffer out, or add one, while the mean arrivals
# are more than half a stage apart at the slow corner.
set block [ord::get_db_block]
set chain_step 0.12
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set offset [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match axi_clk_delay_* [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  puts [format "Clock balance: axi_clk minus clk %+.3f ns after legalization, %d chain buffers" $offset [llength $chain]]
  if {abs($offset) <= $chain_step / 2} break
  set port_net [[$block findBTerm axi_clk] getNet]
  if {$offset > 0 && [llength $chain] > 0} {
    # Hand the loads of the buffer next to the pin to the pin's net, then drop the buffer
    set buffer [[lindex [$port_net getITerms] 0] getInst]
    set output_net [[$buffer findITerm X] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $port_net
      }
    }
    puts "Clock balance: [$buffer getName] taken out of the chain"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  } elseif {$offset < 0} {
    lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
    insert_buffer -net [$port_net getName] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name axi_clk_delay_trim_$round
  } else {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
puts [format "Clock balance: axi_clk minus clk %+.3f ns after the trim" \
  [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival clk slow]}]]
