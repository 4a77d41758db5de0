# Netlist of a database

read_db $::env(NETLIST_DATABASE)

# Apply an edit to the loaded database, for a bad input
if {$::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# Leave out fill and decap, as the final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "scan-shift: netlist written without [llength $physical] kinds of physical cells"
