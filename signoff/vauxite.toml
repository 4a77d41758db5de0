# Vauxite-TEQ revision A0, flat

include = ["signoff/vauxite.limits.toml", "signoff/vauxite_common.toml"]
design = "design.json"
patience = 4

# Clock tree of release 1.2: clock network and total power at the typical corner on the workload
[[goal]]
figure = "clock_power_mw"
max = 20

[[goal]]
figure = "power_mw"
max = 67

[files]
synth = "build/flow/results/ihp-sg13g2/vauxite/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vauxite/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vauxite/eco/6_final.gds"

# Decisions released one clk cycle early: the main bench takes the slot phase from the first output,
# the output phase bench from the core reset's release
[[fault]]
patch = "tests/faults/release_phase_early.patch"
command = "make output-phase"
says = "be_valid in slot phase 3"
