# Vauxite-TEQ scan shift mode

# Both clocks come from the tester
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]

# Shift through the chains with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set constraints [file dirname [info script]]
source [file join $constraints vauxite_common.sdc]
source [file join $constraints vauxite_scan.sdc]

# Test controls from the tester
set_input_delay {*}$core_edge -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]

# Functional ports carry no data while the chains shift, and functional mode budgets them.
# Bound their paths at one tester period instead, so that no port is left untimed.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports -filter "direction == input" {fe_* s_axi_*}]
set_max_delay -ignore_clock_latency 20.0 -to [get_ports -filter "direction == output" {be_* s_axi_*}]
