# Vauxite-TEQ functional mode

# Core clock
create_clock -name clk -period 7.147 [get_ports clk]

# AXI clock, divided by 2 outside the block and rising with every second clk edge
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Scan and test logic are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set constraints [file dirname [info script]]
source [file join $constraints vauxite_common.sdc]
source [file join $constraints vauxite_interfaces.sdc]

# Scan ports carry data only in shift mode, which budgets them.
# Bound their functional paths instead, so that no port is left untimed.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 5.0 -to [get_ports scan_out*]
