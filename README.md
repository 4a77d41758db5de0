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
clean checkout of commit adf1400 with an empty build folder (run
`release-1.0`, runs/signoff_release.rst), unless the last column names
another run. The run rebuilt both revisions from synthesis to GDS with the
metal fill, and wrote runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.050 ns in A0, +0.047 ns in A1, worst over corners and modes | release-1.0 |
| fill and setup | not extracted by sign-off | +0.004 ns with every fill shape taken as a grounded wire (an upper bound of the fill's effect) | `make fill-timing` on the working build of commit f1f47ea (runs/fill.rst) |
| hold, both corners | 50 ps uncertainty | +0.063 ns in both revisions, at the fast corner | release-1.0 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols, both revisions | release-1.0, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and A1 | release-1.0, bench `workload` and `make checks` (latency-equal) |
| decoded bits | correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB), in A0 and A1 | release-1.0, bench `workload` |
| size | about 31,000 cells | 43,004 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,453 cells written by synthesis, single buffers included | runs/first_synthesis.rst; release-1.0 |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2025.60 x 1266.30 um core, 1.600:1, 54.3%; die 2,636,944 um2 | release-1.0, `make checks` (targets) |
| clock trees | balanced within 150 ps at the slow corner | clk 2.027 ns, axi_clk 2.112 ns, 85 ps apart | release-1.0, `make checks` (targets) |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 155 groups, 2.62%, farthest flop 77.3 um | release-1.0, `make checks` (targets) |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean | release-1.0, `make checks` (scan-shift) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.0 |
| static IR drop | 3% per rail | 0.12% (1.47 mV) at 79.3 mW | release-1.0 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, both revisions, with fill | release-1.0 |
| metal density | kit: 35 to 60% on Metal1 to Metal5, 25 to 70% on TopMetal1; not judged in sign-off, because the kit's density rules also cover TopMetal2 and base layers that the chip fills | Metal1 36.5%, Metal2 24.5%, Metal3 26.5%, Metal4 32.6%, Metal5 36.2%, TopMetal1 41.3% after fill; Metal2 to Metal4 are left to the chip's density plan | release-1.0, fill stage (the kit's density deck) |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 71 spare cells rewired, frozen check passed, equivalent to the patched RTL; 13 metal, via and fill layers differ, no base layer | release-1.0 (frozen, equiv, `make checks` layer-compare); runs/a1_eco.rst |

## Release 1.0

This is release 1.0 of Vauxite-TEQ, revisions A0 and A1. It was built and
signed off from a clean checkout of commit adf1400 with an empty build
folder (run release-1.0, runs/signoff_release.rst). In that one `make
signoff` both configurations printed SIGNOFF PASS (`vauxite`, 29 checks,
and `vauxite_a1`, 30 checks with frozen, each with its record written), both
hand-off packages were read back, and `make checks` passed. On the same
build, `signoff run --release` printed `SIGNOFF PASS vauxite: 30 passed` and
`SIGNOFF PASS vauxite_a1: 31 passed` (runs release-a0 and release-a1), the
same verdicts as the ordinary runs. The release leaves out the kit's extra
DRC rules, as sign-off does at every release of over 10,000 cells, and
the `--record` run passed them. `signoff/pending` is empty. The commits after adf1400 add
the release records and documents and the mutant proof in `tests/formal/`,
which no build or sign-off step reads.

The RTL of revision A0 is frozen at commit ccf1097. Revision A1 is that RTL
with the patch `eco/a1.patch`, built as a metal-only change through spare
cells.

To rebuild the release, clone the repository at commit adf1400 or at a
later commit whose build inputs are the same, make `build/` an empty
folder (or a link to one on a larger disk) and run `make signoff`. It
takes about 2 h 30 min on 8 threads and ends with both verdicts and `own
checks: PASS`. The hand-off packages are then in
`build/handoff` (A0) and `build/handoff/a1` (A1).

## Open items

These items stay open at the release. None of them is a sign-off miss.

- Metal2, Metal3 and Metal4 are below the kit's global density minimum of 35%
  after fill (24.5%, 26.5%, 32.6%), and some 800 um windows on Metal2 and
  Metal3 are below 25%. The kit's density rules are off in sign-off at block
  level, because they also cover TopMetal2 and base layers that only the chip
  fills (integration notes, section Metal fill and density). The chip's
  density plan must make up for it.
- Sign-off does not extract the fill. Its effect is bounded by `make
  fill-timing` with every fill shape taken as grounded (setup +0.004 ns). The
  floating fill was not extracted.
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof shows that it can't change the decoder's or the back
  end's ports in functional mode (runs/mutants.rst). Scan mode is not covered
  by that proof.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- `make checks` runs the scan shift check on the final layout with the
  reports folder of the ECO, where no chain report is written, so it skipped
  the comparison of the netlist's chains with the flow's chain report without
  a message. Run by hand with the placement's report, the comparison passed
  for both revisions (run scan-order). The check is unchanged in release 1.0.
- The flow's scan chain report is not part of the hand-off package. The
  integration notes give each chain's length, clock and end flops.
- The bench runs take 43 s in all against the 40 s at which sign-off warns
  that gatesim and mutants get slow (run release-1.0).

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
| `make eco` | the routed A0 block with its hold and slew ECO and its metal fill, to GDS, with the density of each layer |
| `make fill-timing` | setup and hold at each corner as extracted and with the fill drawn as grounded wires |
| `make handoff` | A0's hand-off views in build/handoff: GDS, LEF, Liberty, netlist, SPEF, SDC, spare-cell map |
| `make a1-eco`, `make handoff-a1` | revision A1 from A0's final database, and its hand-off views and layer comparison in build/handoff/a1 |
| `make handoff-readback` | reads a hand-off package back in OpenROAD at each corner (`HANDOFF_DIR`, default build/handoff) |
| `make checks` | the project's own checks (scan shift, four-state reset, floorplan and clock targets, equal latency, clock slew, A0/A1 layer comparison) and their bad-input tests |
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
