# Pin placement

# Sort port names by bus index
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {[llength $matched] == 0} {
      error "Pins: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  return $names
}

# Macro boxes with their keep-out, in microns
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo $::env(MACRO_HALO)
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set extent [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  if {[$box yMin] < $middle} {
    lappend south $extent
  } else {
    lappend north $extent
  }
}

# Widest gap between the macros of a row
proc row_gap {boxes} {
  set boxes [lsort -real -index 0 $boxes]
  set best {0 0}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set start [lindex $boxes [expr {$i - 1}] 2]
    set end [lindex $boxes $i 0]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
  }
  return $best
}
lassign [row_gap $south] south_start south_end
lassign [row_gap $north] north_start north_end

# Band between the rows, at the west and east edges
set band_bottom [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
set band_top [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
puts [format "Pins: south gap %.1f to %.1f, north gap %.1f to %.1f, band %.1f to %.1f um" \
  $south_start $south_end $north_start $north_end $band_bottom $band_top]

# Front end on the west edge, branch A nearer its buffer in the south-west
set front_end [port_names fe_a_field_sync fe_a_segment_sync fe_a_sample* fe_valid fe_b_sample* fe_b_segment_sync fe_b_field_sync]
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names $front_end -group -order

# Back end on the east edge
set back_end [port_names be_valid be_bits* be_segment_sync be_field_sync]
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names $back_end -group -order

# AXI4-Lite and its clock and reset in the north gap
set axi [port_names s_axi_aw* s_axi_w* s_axi_b* axi_clk axi_rst_n s_axi_ar* s_axi_r*]
set_io_pin_constraint -region top:$north_start-$north_end -pin_names $axi -group -order

# Core clock and reset at the centre of the south gap, test pins either side
set centre [expr {($south_start + $south_end) / 2}]
set_io_pin_constraint -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}] -pin_names [port_names clk rst_n] -group -order
set_io_pin_constraint -region bottom:$south_start-[expr {$centre - 10}] -pin_names [port_names scan_in* scan_en test_mode] -group -order
set_io_pin_constraint -region bottom:[expr {$centre + 10}]-$south_end -pin_names [port_names scan_out*] -group -order

# Check that every port has an edge
set assigned [concat $front_end $back_end $axi [port_names clk rst_n scan_in* scan_en test_mode scan_out*]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $assigned [$bterm getName]] < 0} {
    error "Pins: port [$bterm getName] has no edge"
  }
}
