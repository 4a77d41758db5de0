# Vauxite-TEQ revision A0, flat

include = "signoff/vauxite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/vauxite/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vauxite/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vauxite/base/6_final.gds"

# Modes: functional, and scan shift at 50 MHz
[[mode]]
name = "func"
sdc = ["constraints/vauxite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vauxite_shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after global placement"

# Resets enter a two-flop synchronizer each in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through their own synchronizers"

# Shift mode bypasses the synchronizers by design
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode feeds the resets straight to the flops so the tester controls them"
