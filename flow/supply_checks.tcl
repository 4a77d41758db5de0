# Supply checks

# Check that every supply pin is on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $open 0 9] {
  puts "Supplies: $pin is not on its supply net"
}
if {[llength $open] > 0} {
  error "Supplies: [llength $open] supply pins unconnected"
}

# Check that the grid is whole and reaches every fixed instance
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supplies: every supply pin connected"
