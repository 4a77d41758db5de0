# Clock root drivers

# A strong buffer at the pin of each clock in CLOCK_ROOT_CLOCKS takes the port's load off the trunk.
# Without it the port's budgeted driver (sg13g2_buf_4) drives the wire from the south gap to the tree's root,
# about 100 fF, with a slew of 0.29 ns at the slow corner; behind the root driver that net is a few um long.
# The clock's source port is found from the constraints, not by name.
set block [ord::get_db_block]
foreach clock_name $::env(CLOCK_ROOT_CLOCKS) {
  foreach source [get_property [get_clocks $clock_name] sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      error "Clock root: the source of $clock_name is not a port"
    }
    set box [$port getBBox]
    set core [$block getCoreArea]
    # Just inside the core, in line with the pin
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 5.0), [ord::dbu_to_microns [$core xMax]] - 5.0)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 5.0), [ord::dbu_to_microns [$core yMax]] - 5.0)}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_ROOT_DRIVER) -location [list $x $y] \
      -buffer_name clock_root_$clock_name
    puts [format "Clock root: %s at %s, %s at %.1f %.1f um" $clock_name [$port getName] $::env(CLOCK_ROOT_DRIVER) $x $y]
  }
}
