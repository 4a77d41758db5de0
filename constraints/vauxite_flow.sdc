# Vauxite-TEQ implementation constraints

# Core clock
create_clock -name clk -period 7.147 [get_ports clk]

# AXI clock, divided by 2 outside the block and rising with every second clk edge
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Time the functional and the scan budgets together on the functional clocks
source $::env(CONSTRAINTS_DIR)/vauxite_common.sdc
source $::env(CONSTRAINTS_DIR)/vauxite_interfaces.sdc
source $::env(CONSTRAINTS_DIR)/vauxite_scan.sdc

# Leave scan_en and test_mode free, so that shift paths get hold repair.
# They change only while the tester holds the clocks, so time them with no outside delay.
set_input_delay {*}$core_edge 0.0 [get_ports {scan_en test_mode}]
