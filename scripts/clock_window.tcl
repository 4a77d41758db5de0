# Arrival window of axi_clk against clk at the pins, from the hand-off package at one corner
#
# Reads the package's netlist, its SPEF of the corner and its functional SDC flat in OpenSTA,
# one corner a session, and finds the worst setup and hold slack of the paths from clk to
# axi_clk and from axi_clk to clk. An axi_clk edge that reaches its pin d ns later than the
# constraints assume (the generated clock's edge at the clk pin's edge) moves the capture of
# clk-to-axi_clk paths and the launch of axi_clk-to-clk paths by d, so the window is
#
#   earliest = -min(setup clk->axi_clk, hold axi_clk->clk)
#   latest   = +min(hold clk->axi_clk, setup axi_clk->clk)
#
# with the constraints' uncertainty and derates kept in every slack.
# Any missing file or path set stops the script with a failure.

set package $::env(WINDOW_PACKAGE)
set corner $::env(WINDOW_CORNER)
set srams $::env(WINDOW_SRAMS)

proc fail {text} {
  puts "clock-window: FAIL $::corner, $text"
  exit 1
}

foreach name [list vauxite.v vauxite_func.sdc vauxite_$corner.spef] {
  if {![file isfile [file join $package $name]]} {
    fail "no file $name in $package"
  }
}

# The kit at this corner; the fast corners of the cells and the SRAMs differ in temperature, as the kit ships them
if {![dict exists {slow 1 typ 1 fast 1} $corner]} {
  fail "unknown corner"
}
lassign [dict get {
  slow {1p08V_125C 1p08V_125C}
  typ {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
} $corner] cell_condition sram_condition
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach macro $srams {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
}

read_verilog [file join $package vauxite.v]
link_design vauxite
read_spef [file join $package vauxite_$corner.spef]
read_sdc [file join $package vauxite_func.sdc]
set_propagated_clock [all_clocks]

# Worst slack of the paths from one clock to the other, or a failure when there is none
proc worst {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $kind path from $from to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "unreadable $kind slack from $from to $to: $slack"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "clock-window: %s %s %s -> %s %+.4f ns at %s" $::corner [expr {$kind eq "max" ? "setup" : "hold"}] \
          $from $to $slack $endpoint]
  return $slack
}

set setup_to_axi [worst clk axi_clk max]
set hold_to_axi [worst clk axi_clk min]
set setup_to_clk [worst axi_clk clk max]
set hold_to_clk [worst axi_clk clk min]

set earliest [expr {-min($setup_to_axi, $hold_to_clk)}]
set latest [expr {min($hold_to_axi, $setup_to_clk)}]
if {$earliest > $latest} {
  fail [format "no window: earliest %+.4f ns is after latest %+.4f ns" $earliest $latest]
}
puts [format "clock-window: %s axi_clk may reach its pin from %+.3f ns to %+.3f ns against clk" $corner $earliest $latest]
