# Before the clock tree

# Estimate clock wires with the kit's own wire resistance.
# The platform's figure is about five times the extraction rules', which put the core tree 0.3 ns late against the routed block and left the AXI tree out of balance.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)

# Take the SRAM clock pins off the clock net.
# The tree builder would give them a tree of their own, so they go back on a register leaf afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clocks: [llength $::macro_clock_pins] pins taken off the tree"
