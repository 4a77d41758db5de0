# Vauxite-TEQ

Vauxite-TEQ is the dual-antenna 8-VSB soft-feedback equalizer and trellis
decoder of a mobile ATSC demodulator, in IHP SG13G2. It aligns two antenna
branches on segment sync, sums two 24-tap fractionally spaced feed-forward
filters, subtracts a 64-tap decision feedback filter fed by the equalizer's
soft means and by the posterior means of twelve interleaved 4-state trellis
decoders, and hands two decoded bits per symbol to the back end, 290 symbols
after the equalizer output. It runs on one 139.91 MHz core clock, one symbol
per 13 cycles, with a 32-bit AXI4-Lite register file on the divided clock.
The block is closed flat with six SRAM macros and spare cells, and respun
metal-only as revision A1, which adds two changes through the spare cells.

![layout](runs/vauxite_layout.png)

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 40277a2 with an empty build folder (run
`release-1.1`, runs/signoff_release_1_1.rst), unless the last column names
another run. The run rebuilt both revisions from synthesis to GDS with the
metal fill, and wrote runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.050 ns in A0, +0.047 ns in A1, worst over corners and modes | release-1.1 |
| fill and timing | not extracted by sign-off | with every fill shape taken as a grounded wire (an upper bound of the fill's effect): setup at the slow corner +0.036 ns in A0 and +0.011 ns in A1 in func mode (+2.49 and +2.48 ns in shift); hold at least +0.293 ns at the slow corner and +0.094 ns at the fast corner, in both modes and revisions | `make fill-timing` of A0 and A1 on the working build of commit 40277a2 (runs/fill_1_1.rst) |
| hold, both corners | 50 ps uncertainty | +0.063 ns in both revisions, at the fast corner | release-1.1 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols, both revisions | release-1.1, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and A1 | release-1.1, bench `workload` and `make checks` (latency-equal) |
| decoded bits | correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB), in A0 and A1 | release-1.1, bench `workload` |
| size | about 31,000 cells | 43,004 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,453 cells written by synthesis, single buffers included | runs/first_synthesis.rst; release-1.1 |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2025.60 x 1266.30 um core, 1.600:1, 54.3%; die 2,636,944 um2 | release-1.1, `make checks` (targets) |
| clock trees | balanced within 150 ps at the slow corner | clk 2.027 ns, axi_clk 2.112 ns, 85 ps apart | release-1.1, `make checks` (targets) |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 155 groups, 2.62%, farthest flop 77.3 um | release-1.1, `make checks` (targets) |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean, equal to the flow's chain report | release-1.1, `make checks` (scan-shift) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.1 |
| static IR drop | 3% per rail | 0.12% (1.47 mV) at 79.3 mW | release-1.1 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, both revisions, with fill | release-1.1 |
| Metal1 density | kit: global 35 to 60% (M1.j, M1.k), every 800 um window 25 to 75% (M1Fil.h, M1Fil.k) | A0 36.4%, windows 36.1 to 37.6%; A1 36.3%, lowest window 36.0% | release-1.1, fill stage (the kit's density deck; windows by scripts/fill_windows.py) |
| Metal2 density | as Metal1 (M2.j, M2.k, M2Fil.h, M2Fil.k) | A0 36.0%, windows 29.8 to 38.6%; A1 35.8%, lowest window 29.2% (release 1.0: 24.5%, windows down to 19.0%) | release-1.1, fill stage |
| Metal3 density | as Metal1 (M3.j, M3.k, M3Fil.h, M3Fil.k) | A0 38.4%, windows 31.7 to 40.6%; A1 38.2%, lowest window 31.2% (release 1.0: 26.5%, windows down to 20.9%) | release-1.1, fill stage |
| Metal4 density | as Metal1 (M4.j, M4.k, M4Fil.h, M4Fil.k) | A0 37.9%, windows 31.4 to 41.1%; A1 37.6%, lowest window 30.8% (release 1.0: 32.6%) | release-1.1, fill stage |
| Metal5 density | as Metal1 (M5.j, M5.k, M5Fil.h, M5Fil.k) | A0 35.3%, windows 31.7 to 36.0%; A1 35.1%, lowest window 31.4% (release 1.0: 36.2%) | release-1.1, fill stage |
| TopMetal1 density | kit: global 25 to 70% (TM1.c, TM1.d) | 41.3% in both revisions | release-1.1, fill stage |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 71 spare cells rewired, frozen check passed, equivalent to the patched RTL; 13 metal, via and fill layers differ, no base layer | release-1.1 (frozen, equiv, `make checks` layer-compare); runs/a1_eco.rst |

The kit's density rules on TopMetal2, Activ and GatPoly belong to the chip,
which fills those layers; the block's GDS breaks TM2.c (no TopMetal2 fill)
and AFil.g (Activ 34.5%), as in release 1.0. The sign-off configuration
leaves `[decks] density` off for that reason; the fill stage judges the
block's own layers instead (integration notes, section Metal fill and
density).

## Release 1.1

This is release 1.1 of Vauxite-TEQ, revisions A0 and A1. It changes only the
metal fill, A1's refill, their settings, the project's checks and the
documents; the RTL is the RTL of release 1.0.

What changed from release 1.0:

- The fill is timing-aware. Metal2 to Metal4 fill at the kit's own spacing
  (0.42 um) with shapes down to the kit's minimum width (1.0 um). The nets
  whose slow-corner setup slack is below 0.8 ns, and the clock nets, keep
  1.0 um of space and no fill above or below them; the nets below 0.3 ns
  keep fill 3.0 um away on every layer from Metal1 to Metal5. The threshold comes from
  the fill's measured cost (runs/fill_1_1.rst); the settings and their
  reasons are in `flow/fill.json`. Every density rule of the kit on the
  block's own layers (Metal1 to Metal5, TopMetal1) now passes in both
  revisions; in release 1.0, Metal2 to Metal4 broke their global minimum and
  Metal2 and Metal3 their 800 um window minimum.
- The fill stage fails, naming the rule and the layer, when a density rule on
  those layers breaks, and `make checks` judges both revisions' density
  results again (fill-density). Its bad input is the release 1.0 fill's
  density results (`make fill-density-detects`, also in CI).
- A1 refills through the same fill stage. It protects A0's nets and, by the
  same rule, the nets that its own timing before fill selects, among them
  those of the change.
- `make fill-timing` times both modes at both corners, for A0 or A1
  (`FILL_TIMING_VARIANT=a1`), and reports each unit's worst slack and the
  total signal capacitance.
- The scan shift check of `make checks` reads the chain report that the flow
  writes at placement and fails when it is missing; release 1.0 skipped that
  comparison on the final layout without a message. Both hand-off packages
  hold the chain report (`vauxite_scan_chains.txt`), and the read-back
  checks its flops against the netlist.

It was built and signed off from a clean checkout of commit 40277a2 with an
empty build folder (run release-1.1, runs/signoff_release_1_1.rst). In that
one `make signoff`, both configurations printed SIGNOFF PASS (`vauxite`, 29
checks, and `vauxite_a1`, 30 checks with frozen, each with its record
written), both fill stages passed the kit's density rules on the block's
layers, and `make checks` passed with its bad-input tests. The run exited
with an error all the same: the new read-back of the scan chain report
missed every indexed flop of both packages, because it compared the names
without their escapes. Commit f4ac4b8 mends the read-back (the packages were
right), and the read-back of both packages and its bad-input test then
passed on the same build (run release-1.1-tail); a whole `make signoff`
with the mended read-back was not run again. On the same build, `signoff run
--release` printed `SIGNOFF PASS vauxite: 30 passed` and `SIGNOFF PASS
vauxite_a1: 31 passed` (runs release-a0-1.1 and release-a1-1.1).
`signoff/pending` is empty. The commits after 40277a2 change the read-back,
its bad-input test, the records and the documents, which no build step
reads.

To rebuild the release, clone the repository at commit 40277a2 or a later
commit, make `build/` an empty folder (or a link to one on a larger disk) and
run `make signoff`. It takes about 2 h 30 min on 8 threads and ends with both
verdicts and `own checks: PASS`. The hand-off packages are then in
`build/handoff` (A0) and `build/handoff/a1` (A1).

Release 1.0 can still be rebuilt from commit adf1400 (or f7dd161, whose
build inputs are the same) in the same way; its records are
runs/signoff_release.rst and runs/fill.rst.

## Open items

These items stay open at the release. None of them is a sign-off miss.

- Sign-off does not extract the fill. Its effect is bounded by `make
  fill-timing` with every fill shape taken as grounded. With that bound,
  A1's change path to `spare_153_0/D` keeps only +0.011 ns of setup slack
  (runs/fill_1_1.rst). The floating fill was not extracted.
- Metal5 passes its global density minimum by little in A1 (35.09% against
  35%). It keeps the release 1.0 fill rules, and the 3.0 um corridor of the
  strong nets takes about 0.9 points from it (runs/fill_1_1.rst).
- `flow/dates.py` writes its record of stage hashes without a lock, so two
  `make` runs on one build folder can break each other (seen once on the
  working build; runs/fill_1_1.rst).
- The fill's protection threshold of 0.8 ns was chosen from trial fills on
  the routed block before the hold ECO, and that of 0.3 ns from A1's timing
  with the fill, both at the slow corner in func mode only
  (runs/fill_1_1.rst).
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof shows that it can't change the decoder's or the back
  end's ports in functional mode (runs/mutants.rst). Scan mode is not covered
  by that proof.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- The bench runs take 43 s in all against the 40 s at which sign-off warns
  that gatesim and mutants get slow (run release-1.0).

## Using the repository

The tools the project needs are on the machine: `signoff` (the sign-off
command, installed at /usr/local/bin), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The only kit is IHP SG13G2 (`$PDK_ROOT/ihp-sg13g2`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, test cases, sign-off groups lock, design, bench and mutants, the density judgement on its bad input, the flow through placement with its checks, and `signoff run --early` |
| `make function` | `signoff run` on the RTL: bench and mutants |
| `make place` | synthesis, floorplan, power grid, placement, spare cells and scan chains |
| `make eco` | the routed A0 block with its hold and slew ECO and its timing-aware metal fill, to GDS; fails when a density rule of the block's layers breaks |
| `make fill-timing` | setup and hold at each corner and mode, as extracted and with the fill drawn as grounded wires, with each unit's worst slack and the total signal capacitance (`FILL_TIMING_VARIANT=a1` for A1) |
| `make handoff` | A0's hand-off views in build/handoff: GDS, LEF, Liberty, netlist, SPEF, SDC, spare-cell map, scan chain report |
| `make a1-eco`, `make handoff-a1` | revision A1 from A0's final database, and its hand-off views and layer comparison in build/handoff/a1 |
| `make handoff-readback` | reads a hand-off package back in OpenROAD at each corner (`HANDOFF_DIR`, default build/handoff) |
| `make checks` | the project's own checks (scan shift, four-state reset, floorplan and clock targets, equal latency, clock slew, A0/A1 layer comparison, metal density of both revisions) and their bad-input tests |
| `make signoff` | both revisions to GDS, the full `signoff run` of each, the read-back of both packages, then `make checks` |
| `sh tests/formal/run_mutant.sh` | the proof that the surviving mutant of rtl/decoder_traceback.sv:152 can't reach the decoder's ports (about 14 min, outside CI) |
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
| `tests/formal/` | the mutant proof's miters, SymbiYosys scripts and generator |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | flow settings and the floorplan, grid, placement, scan, spare, clock, routing, ECO and hand-off scripts |
| `eco/` | revision A1: the RTL patch, the spare-cell ECO and the trial of change 1 |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
