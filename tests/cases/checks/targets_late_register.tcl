# Target check, bad input: one clk register gets four buffers in front of its clock pin, about 0.5 ns late

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_decoder.u_traceback.survivor_word* [$inst getName]]} {
    set register $inst
    break
  }
}
lassign [$register getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -load_pins [list [[$register findITerm CLK] getName]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name late_register_delay_$stage
}
puts "targets: bad input, four buffers in front of [$register getName]/CLK"
