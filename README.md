# Vauxite-TEQ

Vauxite-TEQ is the dual-antenna 8-VSB soft-feedback equalizer and trellis
decoder of a mobile ATSC demodulator, in IHP SG13G2. It aligns two antenna
branches on segment sync, sums two 24-tap fractionally spaced feed-forward
filters, subtracts a 64-tap decision feedback filter fed by the equalizer's
soft means and by the posterior means of twelve interleaved 4-state trellis
decoders, and hands two decoded bits per symbol to the back end, 290 symbols
after the equalizer output. It runs on one 139.91 MHz core clock, one symbol
per 13 cycles, with a 32-bit AXI4-Lite register file on the divided clock.
The block is closed flat with six SRAM macros and spare cells, for a later
metal-only revision A1.

![layout](runs/vauxite_layout.png)

**Status: both revisions pass sign-off, in two runs.** Both revisions are routed, repaired
and streamed to GDS with their hand-off views. A full `make signoff` from a
clean checkout (commit b8c5dc6) gave SIGNOFF PASS for revision A1 (30 checks,
frozen layers, equivalence with the patched RTL, DRC and LVS included). For
revision A0 the same run passed every check of the design in both modes but
printed SIGNOFF FAIL on `record`, because its row in `signoff/pending` no
longer had anything to cover once the run wrote `runs/signoff.csv`. With that
file committed and the row removed, `signoff run signoff/vauxite.toml` on the
same A0 layout (run a0-pass, whose final netlist is identical to the clean
run's) gave SIGNOFF PASS with 30 checks, `record` included. The project's own
checks passed on both final layouts, with their bad-input tests, and
`signoff/pending` is empty. One `make signoff` from a clean checkout that
prints SIGNOFF PASS for both revisions at once has not been run yet; it is
the next run to make. The RTL of revision A0 is frozen at commit
ccf1097; revision A1 is that RTL with the patch `eco/a1.patch`, built as a
metal-only change through spare cells.

## Targets and results

The A0 figures come from the sign-off run of `make signoff` on a clean
checkout (commit b8c5dc6, recorded in runs/signoff.csv) unless the run column
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.050 ns in A0, +0.047 ns in A1, worst over corners and modes | clean-checkout `make signoff` |
| hold, both corners | 50 ps uncertainty | +0.063 ns worst, both revisions | clean-checkout `make signoff` |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols, both revisions | bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and A1 | bench `workload`, `make checks` (latency-equal) |
| decoded bits | correct after lock | 0 wrong of 259,973 data symbols (full field, multipath, 25 dB) | bench `workload` |
| size | about 31,000 cells | 43,004 logic cells at 64 feedback taps (corrected plan: about 43,000) | runs/first_synthesis.rst |
| outline | about 1.6:1, 53% | 2025.60 x 1266.30 um core, 1.600:1, 54.3% | `make checks` (targets) on the final A0 layout |
| clock trees | balanced within 150 ps at the slow corner | clk 2.027 ns, axi_clk 2.112 ns, 85 ps apart | `make checks` (targets) on the final A0 layout |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 155 groups, 2.62%, farthest flop 77.3 um | `make checks` (targets) on the final A0 layout |
| scan | 8 chains, axi_clk flops alone | 7 chains on clk, 1 on axi_clk, all shift clean | `make checks` (scan-shift) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | clean-checkout `make signoff` |
| static IR drop | 3% per rail | 0.12% (1.47 mV) at 79.3 mW | clean-checkout `make signoff` |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, in A0 and A1 | clean-checkout `make signoff` |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 71 spare cells rewired, 0 cells changed; 9 metal and via layers differ, no base layer | runs/a1_eco.rst, `make layer-compare` |
| A1 hold-stage reserve | at least 4.5 ns | 5.92 ns in A0 (trial) | runs/a1_trial_eco.rst |

## Using the repository

The tools the project needs are on the machine: `signoff` (the sign-off
command, installed at /usr/local/bin), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The only kit is IHP SG13G2 (`$PDK_ROOT/ihp-sg13g2`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, test cases, sign-off groups lock, design, bench and mutants, the flow through placement with its checks, and `signoff run --early` |
| `make function` | `signoff run` on the RTL: bench and mutants |
| `make place` | synthesis, floorplan, power grid, placement, spare cells and scan chains |
| `make eco` | the routed A0 block with its hold and slew ECO, to GDS |
| `make handoff` | A0's hand-off views in build/handoff: GDS, LEF, Liberty, netlist, SPEF, SDC, spare-cell map |
| `make a1-eco`, `make handoff-a1` | revision A1 from A0's final database, and its hand-off views in build/handoff/a1 |
| `make checks` | the project's own checks (scan shift, four-state reset, floorplan and clock targets, equal latency, clock slew, A0/A1 layer comparison) and their bad-input tests |
| `make signoff` | both revisions to GDS, the full `signoff run` of each, then `make checks` |
| `make cases` | regenerates the test cases from the reference model |

Build results go to `build/`, which you can make a link to a larger disk.
A flow stage is redone when the content of its inputs changes, not their
dates (`flow/dates.py`), so a fresh checkout over an existing `build/` keeps
the stages that still match.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and the checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow settings and the floorplan, grid, placement, scan, spare, clock, routing, ECO and hand-off scripts |
| `eco/` | revision A1: the RTL patch, the spare-cell ECO and the trial of change 1 |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
