# Vauxite-TEQ revision A1, a metal-only change of A0

include = ["signoff/vauxite_a1.limits.toml", "signoff/vauxite_common.toml"]
design = "build/a1/design.json"
patience = 4

# Clock tree of release 1.2: clock network and total power at the typical corner on the workload
[[goal]]
figure = "clock_power_mw"
max = 20

[[goal]]
figure = "power_mw"
max = 67

[files]
synth = "build/flow/results/ihp-sg13g2/vauxite/a1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vauxite/a1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vauxite/a1/6_final.gds"

# A1 rewires spare cells on A0's final layout: cells, fill, ports and the TopMetal1 grid stay as they are
[frozen]
start = "build/flow/results/ihp-sg13g2/vauxite/eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "revision A1 adds its logic through spare cells already placed in A0, so only signal wires and vias change"
