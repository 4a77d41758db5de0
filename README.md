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

**Status: not signed off.** The layout is routed, repaired and streamed to
GDS with its hand-off views. The first full `signoff run` passed 23 checks
(equivalence, gate-level simulation, LVS, DRC, routing, antennas, clocks and
the rest). The layout was then rebuilt with the fixes it called for and with
the registers that revision A1 needs. On the rebuilt layout, sign-off runs of
the affected groups pass structure, parasitics, power, IR drop, clocks,
placement and antennas, and still miss hold by 16 ps at two SRAM inputs and
the slew limit at two SRAM inputs. DRC, LVS, gate-level simulation and the
equivalence checks were not repeated on the rebuilt layout. Open items stand
in `signoff/pending`. The RTL of revision A0 is frozen at commit ccf1097.
Revision A1 has had only a trial of its first change.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.056 ns worst over corners and modes | sign-off run base2 (`a0_rebuilt` in runs/runs.csv) |
| hold, both corners | 50 ps uncertainty | -0.0165 ns at slow, -0.014 ns at fast, 1 to 2 endpoints at one SRAM input | sign-off run eco2 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols | bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols | 290 symbols | bench `workload` |
| decoded bits | correct after lock | 0 wrong of 259,973 data symbols (full field, multipath, 25 dB) | bench `workload` |
| size | about 31,000 cells | 43,004 logic cells at 64 feedback taps (corrected plan: about 43,000) | runs/first_synthesis.rst |
| outline | about 1.6:1, 53% | 2025.60 x 1266.30 um core, 1.600:1, 54.0% | `make own-checks` (targets), `a0_rebuilt` |
| clock trees | balanced within 150 ps at the slow corner | clk 2.023 ns, axi_clk 2.111 ns, 88 ps apart | `make own-checks` (targets), `a0_rebuilt` |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 155 groups, 2.64%, farthest flop 77.3 um | `make own-checks` (targets), `a0_rebuilt` |
| scan | 8 chains, axi_clk flops alone | 7 chains on clk, 1 on axi_clk, all shift clean | `make own-checks` (scan-shift), `a0_rebuilt` |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | runs/signoff_first.rst |
| static IR drop | 3% per rail | 0.12% (1.47 mV) at 79.2 mW | sign-off run base2 |
| DRC, LVS | clean | both passed on the first routed layout; not repeated on the rebuilt one | runs/signoff_first.rst |
| A1 hold-stage reserve | at least 4.5 ns | 5.92 ns in A0; 3.05 ns left after the trial change | runs/a1_trial_eco.rst |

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
| `make checks` | the project's own checks (scan shift, four-state reset, floorplan and clock targets, clock slew) and their bad-input tests |
| `make signoff` | layout to GDS, the full `signoff run`, then `make checks` |
| `make cases` | regenerates the test cases from the reference model |

Build results go to `build/`, which you can make a link to a larger disk.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases and the checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow settings and the floorplan, grid, placement, scan, spare, clock and routing scripts |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
