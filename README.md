# Vauxite-TEQ

Vauxite-TEQ is the dual-antenna 8-VSB soft-feedback equalizer and trellis
decoder of a mobile ATSC demodulator, in IHP SG13G2. It aligns two antenna
branches on segment sync, sums two 24-tap fractionally spaced feed-forward
filters, subtracts a 64-tap decision feedback filter fed by the equalizer's
soft means and by the posterior means of twelve interleaved 4-state trellis
decoders of the ATSC A/53 code, and hands two decoded bits per symbol to the back end, 290 symbols
after the equalizer output. It runs on one 139.91 MHz core clock, one symbol
per 13 cycles, with a 32-bit AXI4-Lite register file on the divided clock.
The block is closed flat with six SRAM macros and spare cells, and respun
metal-only as revision A1, which adds two changes through the spare cells.

![layout](runs/vauxite_layout.png)

## Targets and results

Every figure below comes from run `release-1.5` (runs/signoff_release_1_5.rst),
one `make signoff SIGNOFF_FLAGS=--record` at commit 6a52b9a on a build folder
that held only the stages up to the routed block, built in the same session
from an empty folder at commit 8f64a52, whose flow files up to that stage
equal 6a52b9a's. The run placed the routed-block ECO, the fill and the GDS of
revision A0, signed it off, built revision A1 by its metal-only ECO, signed
it off, read both packages back and ran `make checks`. The last column names
another run where one gave the figure. Timing, power and slew use the kit's
standard-cell Liberty, revision 0.1.4, at `slow_1p08V_125C`,
`typ_1p20V_25C` and `fast_1p32V_m40C`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.0230 ns in A0, worst over corners and modes (func mode at the slow corner); shift mode +2.233 ns; A1 +0.0205 ns on the same path (A1's change: +0.772 ns at the hold stage's inputs, read by OpenSTA on sign-off's database and extraction) | release-1.5 |
| hold, slow and fast corners | 50 ps uncertainty | +0.0712 ns in A0 and +0.0712 ns in A1 at the fast corner (`u_decoder.u_survivor.u_macro/B_REN`); at least +0.252 ns at the slow corner | release-1.5 |
| data-path slew, every corner and mode | at most 0.50 ns (specification, Clocking, Data-path slew) | worst 0.4932 ns in A0 and 0.4932 ns in A1 (slow corner); every SRAM output at most 39.3 fF against 64 fF in A0 | release-1.5 |
| fill and timing | not extracted by sign-off | with every fill shape taken as a grounded wire (an upper bound of the fill's effect): setup at the slow corner +0.0110 ns in func mode (+1.988 ns in shift); hold at least +0.2924 ns at the slow corner and +0.0889 ns at the fast corner, in A0; in A1 setup +0.0085 ns (same path), hold at least +0.0889 ns | `make fill-timing` of A0 and A1 on the release-1.5 build (runs/fill_timing_1_5) |
| `axi_clk` against `clk` at the pins | no synchronizer between the domains | `axi_clk` may arrive from -0.206 to +0.204 ns in both revisions (fast corner; slow -0.619 to +0.603 ns, typical -0.353 to +0.361 ns), integration notes, Clocks and resets | `make clock-window` on the release-1.5 packages of A0 and A1 |
| crosstalk | | not analysed: coupling is 133.8 pF of the 399.3 pF of signal wire capacitance (33.5%) in sign-off's slow-corner extraction of A0 | `scripts/spef_coupling.py` on release-1.5 |
| antennas | Ant.b: at most 200 on every gate, the macros' own wires and gates included | no gate over 200 in A0 or in A1 (`make antenna`); release 1.4: 228.4 on one net into `u_decoder.u_soft_input_1.u_macro`; sign-off's own antenna check passed in A0 and in A1 | release-1.5, `make antenna`; release 1.4's layout: run antenna-1.4-layout |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols in A0 and in A1 | release-1.5, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and in A1; every output in slot phase 4 after a core reset | release-1.5, bench `workload`, output phase testbench |
| decoded bits | the ATSC A/53 trellis code, correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB); 0 wrong bits in the 828 data symbols of case `a53` (A/53 code, no echo, no noise); in A0 and in A1 | release-1.5, bench `workload` and `adapt,case=a53` |
| size | about 31,000 cells | 42,773 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,552 cells written by synthesis, single buffers included | release-1.5 (size) |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2026.56 x 1266.30 um core, 1.600:1, 53.2%; die 2,638,181 um2 | release-1.5, `make targets` |
| clock trees | balanced within 150 ps at the slow corner | clk 2.011 ns, axi_clk 1.989 ns, 15 ps apart | release-1.5, `make targets` |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 150 groups, 2.61%, farthest flop 77.5 um | release-1.5, `make targets` |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean, equal to the flow's chain report | release-1.5, `make scan-shift` |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.5 |
| static IR drop | 3% per rail | 0.33% (3.95 mV) in A0 at 61.2 mW, 0.33% (3.95 mV) in A1 at 61.2 mW | release-1.5 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, with fill, in A0 and in A1 | release-1.5 |
| Metal1 density | kit: global 35 to 60% (M1.j, M1.k), every 800 um window 25 to 75% (M1Fil.h, M1Fil.k) | A0 38.62%, A1 38.59% | release-1.5, fill stage (the kit's density deck) |
| Metal2 density | as Metal1 (M2.j, M2.k, M2Fil.h, M2Fil.k) | A0 35.86%, A1 35.78% | release-1.5, fill stage |
| Metal3 density | as Metal1 (M3.j, M3.k, M3Fil.h, M3Fil.k) | A0 38.88%, A1 38.78% | release-1.5, fill stage |
| Metal4 density | as Metal1 (M4.j, M4.k, M4Fil.h, M4Fil.k) | A0 36.50%, A1 36.39% | release-1.5, fill stage |
| Metal5 density | as Metal1 (M5.j, M5.k, M5Fil.h, M5Fil.k) | A0 47.58%, A1 47.44% | release-1.5, fill stage |
| TopMetal1 density | kit: global 25 to 70% (TM1.c, TM1.d) | A0 42.43%, A1 keeps A0's | release-1.5, fill stage |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 128 spare cells from 53 groups, no cell added, moved or resized; frozen passed (9 of 9); the GDS differs from A0's on 14 metal, via and fill layers and on no other (`make layer-compare`, 40 layers) | release-1.5 |

Every 800 um window rule on the block's layers passes in A0 and in A1 (the
kit's deck lists none). The kit's density rules on TopMetal2, Activ and
GatPoly belong to the chip, which fills those layers; the block's GDS breaks
TM2.c (no TopMetal2 fill) and AFil.g, as in release 1.3. The sign-off
configuration leaves `[decks] density` off for that reason; the fill stage
judges the block's own layers instead (integration notes, section Metal fill
and density).

### Clock tree and power

The clock tree is built to the plan of release 1.2 (specification, Clocking,
Clock tree), unchanged.

| figure | target | release 1.5 | run |
|---|---|---|---|
| clock power, typical corner, workload | at most 20 mW | A0 13.21 mW, A1 13.21 mW | release-1.5, sign-off power |
| total power | at most 67 mW | A0 61.19 mW, A1 61.20 mW | release-1.5, sign-off power |
| `clk` insertion delay, slow corner | | 2.011 ns | release-1.5, sign-off clocks |
| `axi_clk` insertion delay, slow corner | | 1.989 ns | release-1.5, sign-off clocks |
| skew within `clk`, slow corner | at most 0.45 ns | 0.343 ns | release-1.5, `make targets` |
| skew within `axi_clk`, slow corner | at most 0.05 ns | 0.013 ns | release-1.5, `make targets` |
| worst clock-path slew, every tree pin, both corners and modes | at most 0.30 ns | 0.227 ns (`clk`, u_decoder.u_soft_input_0.u_macro/A_CLK, slow corner, both modes) | release-1.5, `make clock-slew` |

### Before and after

Release 1.4 (run release-1.4) and release 1.5 (run release-1.5), A0's
figures; slack is sign-off's worst at each corner and mode, in ns. The RTL
and the routed block are the same; the routed-block ECO differs.

| figure | release 1.4 | release 1.5 |
|---|---|---|
| setup, slow, func / shift | +0.0221 / +2.233 | +0.0230 / +2.233 |
| setup, typical, func / shift | +2.633 / +4.087 | +2.632 / +4.087 |
| setup, fast, func / shift | +3.357 / +5.142 | +3.357 / +5.142 |
| hold, slow, func / shift | +0.265 / +0.264 | +0.252 / +0.252 |
| hold, typical, func / shift | +0.178 / +0.178 | +0.161 / +0.161 |
| hold, fast, func / shift | +0.0873 / +0.0874 | +0.0712 / +0.0712 |
| total power, mW | 61.17 | 61.19 |
| clock power, mW | 13.20 | 13.21 |
| cell area, um2 | 950,769 | 958,847 |
| utilization | 52.9% | 53.2% |
| cells placed | 56,844 | 58,285 |
| Metal1 / Metal2 density | 38.65% / 35.92% | 38.62% / 35.86% |
| antenna ratio with the macros' own wires and gates | 228.4 on one net (run antenna-1.4-layout) | no gate over 200 |

## Release 1.5

This is release 1.5 of Vauxite-TEQ. Its RTL is release 1.4's. Revision A0
has new antenna diodes and buffers at the SRAM macros, placed by the
routed-block ECO on the routed block that the flow builds as in release
1.4, and revision A1 was built again by its metal-only ECO on the new A0.

What changed from release 1.4:

- Every signal input of the six SRAM macros, tied inputs included, has an
  antenna diode (`sg13g2_antennanp`) at the free site nearest its pin
  (1,274), and so has every gate that an SRAM output drives (134). The
  routed-block ECO (`flow/eco_repair.tcl`) places them before its slew
  repair and, after its hold repair, moves each to the net that then reaches
  its pin.
- The same ECO buffers every SRAM output whose loads lie more than 200 um (x
  plus y) from its pin, with an `sg13g2_buf_4` beside the pin (25 outputs),
  and estimates the nets that it changes with the slow corner's capacitance
  12% higher, as sign-off spreads it.
- `make antenna` judges the antenna ratio on both revisions' GDS with the
  macros' own wires and gates, where a diode or a driver protects a gate
  only from the layer that joins it (integration notes, Antennas). It runs
  in `make checks`. On release 1.4's layout it finds two gates inside
  `u_decoder.u_soft_input_1.u_macro`, on one net, at a ratio of 228.4 from
  Metal4 up (run antenna-1.4-layout), which neither the flow's antenna check
  nor sign-off's counts. `make antenna-detects` runs it on two small
  layouts in CI.
- A second testbench of the top (`tests/output_phase_tb.sv`) checks that
  every `be_valid` falls in slot phase 4 counted from the core reset's
  release, across four resets in mid-stream. The main testbench takes the
  slot phase from the first output. Sign-off runs the new testbench in its
  coverage and mutation checks, and its fault check plants decisions
  released one cycle early (`tests/faults/release_phase_early.patch`,
  `RELEASE_PHASE` of `rtl/decision_output.sv` at 2) and requires `make
  output-phase` to fail. CI runs the fault check in `make function` and
  `make output-phase-detects`.

Both revisions were built and signed off in run release-1.5
(runs/signoff_release_1_5.rst): `make signoff SIGNOFF_FLAGS=--record` at
commit 6a52b9a, on a build whose stages up to the routed block were built
from an empty folder earlier in the same session, printed `SIGNOFF PASS
vauxite: 30 passed` (with the fault check) and `SIGNOFF PASS vauxite_a1: 30
passed`, read back both packages, and passed `make checks` with its
bad-input tests. Its antenna check found no gate over the ratio in either
revision. Last, `signoff run --release` passed on both revisions against
the records just written (`SIGNOFF PASS vauxite: 31 passed`, `SIGNOFF PASS
vauxite_a1: 31 passed`, record 17 of 17 each). A1's ECO took 128 spare cells from 53 groups, as in release 1.4,
and A1's GDS differs from A0's on 14 metal, via and fill layers and on no
other.

To rebuild both revisions, clone the repository at commit 6a52b9a or a later
commit, make `build/` an empty folder (or a link to one on a larger disk)
and run `make signoff`. Later commits change the comments of
`flow/eco_repair.tcl`, which makes a build folder of 6a52b9a redo the ECO,
and documents. Release 1.5 was not built in one run from an empty
folder; release 1.4's run of that kind took 2 h 57 min on 8 threads.

Release 1.4 (the A/53 trellis code, runs/signoff_release_1_4.rst) can be
rebuilt from commit 14c6fe4, release 1.3 (the earlier trellis code) from
commit b1c5629 (runs/signoff_release_1_3.rst), release 1.2 from commit
aa8d71e, release 1.1 from commit e80f2a7 and release 1.0 from commit
adf1400.

## Open items

These items stay open at the release. None of them is a sign-off miss.

- `make antenna` lists only the gates over the ratio of 200, so how far
  below it the diodes keep the macros' nets was not measured. CI runs the
  check on its two small layouts only, since CI builds no GDS; a layout's
  antennas are judged by `make checks` after `make signoff`.
- The diodes and the SRAM output buffers are added by the routed-block ECO,
  not before routing, so they reroute about 2,600 nets of the routed block.
  The worst hold slack fell from +0.0873 to +0.0712 ns, at the survivor
  memory's `B_REN` (fast corner).
- The output phase testbench runs in sign-off's coverage, mutation and fault
  checks and in `make checks`, but not in sign-off's bench check, which runs
  only the design's own testbench; a run with `--release` leaves it out.

- Crosstalk delay and noise were not analysed. Neither the flow nor sign-off
  computes them; coupling is 33.5% of the signal wire capacitance in
  sign-off's slow-corner extraction (integration notes, Timing libraries
  and analysis).
- Setup margin is thin: A0's worst path ends at
  `u_eq.g_feedforward[2].u_lane.lane_sum[27]` with +0.0230 ns in sign-off
  and +0.0110 ns with every fill shape taken as grounded (A1: +0.0205 ns
  and +0.0085 ns). A later clock
  target for the lanes' gated tap branches, worked out in release 1.3, was not built
  (runs/liberty_1_3.rst).
- A setup repair in the routed-block ECO was tried and left out: on the
  release 1.2 layout it made sign-off's worst slack worse (-0.221 to
  -0.354 ns), since the nets that it changed were rerouted longer than its
  estimates (runs/liberty_1_3.rst). The ECO only sizes up its own slew
  repair's buffers on paths below 0.3 ns, and its estimate of the wires that
  it changes read one path 0.145 ns better than the extraction did
  (runs/trellis_a53.rst).
- Sign-off does not extract the fill. Its effect is bounded by `make
  fill-timing` with every fill shape taken as grounded; the floating fill was
  not extracted.
- Metal2 passes its global density minimum by little (A0 35.86%, A1 35.78%,
  against 35%), with the 10 um die margin filled since release 1.4.
- The SRAM clock pins sit at the leaf level of their interface registers,
  and the repair after the tree adds hold buffers in front of the SRAM
  inputs. An earlier tap, which the review suggested, was not tried
  (design review, row 20).
- The fill's protection thresholds of 0.8 and 0.3 ns were chosen on release
  1.1 (runs/fill_1_1.rst) and not chosen again for the new tree, the new
  Liberty or this layout, which protects 11,751 nets by slack (release 1.1:
  8,387). Metal1 fills at 0.42 um since release 1.4; its effect on timing
  is bounded only by `make fill-timing`.
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof, run on release 1.4's decoder, which this release keeps, shows that it
  can't change the decoder's or the back end's ports in functional mode
  (runs/mutants.rst). Scan mode is not covered by that proof.
- The A/53 code was simulated at 64 feedback taps only: the bench can't set
  `FEEDBACK_TAPS`, so 128 taps was not run.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- The clock picture of release 1.2 (`make clock-picture`) marks drivers of
  nets whose signal type is CLOCK, so it shows 12 fewer buf_4 and 8 fewer
  buf_8 than the clock report; it was not drawn again for releases 1.3 to
  1.5.

## Using the repository

The tools the project needs are on the machine: `signoff` (the sign-off
command, installed at /usr/local/bin), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The only kit is IHP SG13G2 (`$PDK_ROOT/ihp-sg13g2`); the flow and sign-off
read its standard-cell Liberty, revision 0.1.4, in place, and the flow
platform's LEFs.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, test cases, sign-off groups lock, design, bench, coverage, mutants and faults, the density, output phase and antenna checks on their bad inputs, the flow through placement with its checks, and `signoff run --early` |
| `make function` | `signoff run` on the RTL: bench, coverage, mutants and the project's fault |
| `make place` | synthesis, floorplan, power grid, placement, spare cells and scan chains |
| `make eco` | the routed A0 block with its hold and slew ECO and its timing-aware metal fill, to GDS; fails when a density rule of the block's layers breaks |
| `make fill-timing` | setup and hold at each corner and mode, as extracted and with the fill drawn as grounded wires, with each unit's worst slack and the total signal capacitance (`FILL_TIMING_VARIANT=a1` for A1; `STDCELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib` and a `FILL_TIMING` folder of its own for the platform's Liberty 0.1.3) |
| `make data-slew` | data-path slew survey of A0's final layout or `SLEW_ODB`, on sign-off's extraction (`SLEW_SPEF`, `SLEW_CORNER`, `SLEW_MODE`), in build/slew |
| `make clock-window` | the window within which `axi_clk` may reach its pin against `clk`, from the worst setup and hold slack between the two clocks in a flat timing run of a package's netlist and SPEF, one corner a session (`HANDOFF_DIR`, default build/handoff), in build/checks/handoff |
| `make clock-report`, `make clock-picture` | the clock tree's cells by size, capacitance, arrivals, skew, worst slew and power estimate, and its picture over the placement, for A0's final database or `CLOCK_ODB` (`CLOCK_SPEF`, `CLOCK_CORNER`), in build/clock |
| `make handoff` | A0's hand-off views in build/handoff: GDS, LEF, Liberty, netlist, SPEF, SDC, spare-cell map, scan chain report |
| `make a1-eco`, `make handoff-a1` | revision A1 from A0's final database, and its hand-off views and layer comparison in build/handoff/a1 |
| `make handoff-readback` | reads a hand-off package back in OpenROAD at each corner (`HANDOFF_DIR`, default build/handoff) |
| `make checks` | the project's own checks (scan shift, four-state reset, output slot phase, floorplan and clock targets, equal latency, clock slew, A0/A1 layer comparison, metal density and antenna ratios of both revisions) and their bad-input tests |
| `make output-phase` | the output phase testbench on the RTL, built with Verilator and the kit's SRAM models, in build/checks/output_phase |
| `make antenna` | antenna ratios on both revisions' GDS with the macros' own wires and gates, a diode or driver protecting only from the layer that joins it (`ANTENNA_VARIANTS`, default `eco a1`), in build/checks/antenna |
| `make signoff` | both revisions to GDS, the full `signoff run` of each, the read-back of both packages, then `make checks` |
| `sh tests/formal/run_mutant.sh` | the proof that the surviving mutant of rtl/decoder_traceback.sv:152 can't reach the decoder's ports (about 14 min, outside CI) |
| `make cases` | regenerates the test cases from the reference model |

Build results go to `build/`, which you can make a link to a larger disk.
A flow stage is redone when the content of its inputs changes, not their
dates (`flow/dates.py`), so a fresh checkout over an existing `build/` keeps
the stages that still match. A second `make` on the same build folder is
refused while the first one runs; give it a build folder of its own
(`FLOW_WORK`) instead.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `tests/output_phase_tb.sv` | a second testbench of the top: the slot phase of every output across core resets |
| `tests/faults/` | the project's fault for sign-off's fault check |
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
