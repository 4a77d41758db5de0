# After the clock tree

# Time the ports again, now from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/vauxite_flow.sdc
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
