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

Every A0 figure below comes from one `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit 0b68225 with an empty build folder (run
`release-1.4`, runs/signoff_release_1_4.rst), unless the last column names
another run. The run rebuilt revision A0 from synthesis to GDS with the metal fill and
signed it off, and was stopped at revision A1's ECO. A1's figures come from
run `release-1.4-a1`: on the same build, with the checkout moved to commit
14c6fe4 (a new relay placement in A1's ECO script), A1's steps of `make
signoff` were run by hand and A1 was signed off. A third run,
`release-1.4-full`, one `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of 14c6fe4 with an empty build folder, signed off both revisions
and wrote the same sign-off figures (its `runs/signoff.csv` equals the
committed one). Timing, power and slew use the kit's
standard-cell Liberty, revision 0.1.4, at `slow_1p08V_125C`,
`typ_1p20V_25C` and `fast_1p32V_m40C`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.0221 ns in A0, worst over corners and modes (func mode at the slow corner); shift mode +2.233 ns; A1 +0.0195 ns on the same path (A1's change: +0.863 ns) | release-1.4; release-1.4-a1 |
| hold, slow and fast corners | 50 ps uncertainty | +0.0873 ns in A0 and in A1 at the fast corner; at least +0.264 ns at the slow corner | release-1.4; release-1.4-a1 |
| data-path slew, every corner and mode | at most 0.50 ns (specification, Clocking, Data-path slew) | sign-off's electrical check passed in A0 and in A1 (A1: worst 0.476 ns at the slow corner) | release-1.4; release-1.4-a1 |
| fill and timing | not extracted by sign-off | with every fill shape taken as a grounded wire (an upper bound of the fill's effect): setup at the slow corner +0.0103 ns in func mode (+1.99 ns in shift); hold at least +0.2932 ns at the slow corner and +0.0883 ns at the fast corner, in A0; in A1 setup +0.0077 ns (same path), hold at least +0.0885 ns | `make fill-timing` of A0 on the release-1.4 build and of A1 on the release-1.4-full build (runs/fill_timing_1_4) |
| `axi_clk` against `clk` at the pins | no synchronizer between the domains | `axi_clk` may arrive from -0.205 to +0.204 ns in both revisions (fast corner; slow -0.618 to +0.603 ns, typical -0.353 to +0.361 ns), integration notes, Clocks and resets | `make clock-window` on the release-1.4 packages of A0 and A1 |
| crosstalk | | not analysed: coupling is 133.9 pF of the 398.6 pF of signal wire capacitance (33.6%) in sign-off's slow-corner extraction of A0 | `scripts/spef_coupling.py` on release-1.4 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols in A0 and in A1 | release-1.4, release-1.4-a1, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and in A1 | release-1.4, release-1.4-a1, bench `workload` |
| decoded bits | the ATSC A/53 trellis code, correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB); 0 wrong bits in the 828 data symbols of case `a53` (A/53 code, no echo, no noise); in A0 and in A1 | release-1.4, release-1.4-a1, bench `workload` and `adapt,case=a53` |
| size | about 31,000 cells | 42,773 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,552 cells written by synthesis, single buffers included | release-1.4 (size) |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2026.56 x 1266.30 um core, 1.600:1, 52.9%; die 2,638,181 um2 | release-1.4, `make targets` |
| clock trees | balanced within 150 ps at the slow corner | clk 2.011 ns, axi_clk 1.989 ns, 15 ps apart | release-1.4, `make targets` |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 150 groups, 2.63%, farthest flop 77.5 um | release-1.4, `make targets` |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean, equal to the flow's chain report | release-1.4, `make scan-shift` |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.4 |
| static IR drop | 3% per rail | 0.20% (2.42 mV) in A0 at 61.2 mW, 0.20% (2.42 mV) in A1 at 61.2 mW | release-1.4; release-1.4-a1 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, with fill, in A0 and in A1 | release-1.4; release-1.4-a1 |
| Metal1 density | kit: global 35 to 60% (M1.j, M1.k), every 800 um window 25 to 75% (M1Fil.h, M1Fil.k) | A0 38.65%, A1 38.64% | release-1.4, release-1.4-a1, fill stage (the kit's density deck) |
| Metal2 density | as Metal1 (M2.j, M2.k, M2Fil.h, M2Fil.k) | A0 35.92%, A1 35.87% | release-1.4, fill stage |
| Metal3 density | as Metal1 (M3.j, M3.k, M3Fil.h, M3Fil.k) | A0 38.89%, A1 38.82% | release-1.4, fill stage |
| Metal4 density | as Metal1 (M4.j, M4.k, M4Fil.h, M4Fil.k) | A0 36.74%, A1 36.68% | release-1.4, fill stage |
| Metal5 density | as Metal1 (M5.j, M5.k, M5Fil.h, M5Fil.k) | A0 47.61%, A1 47.53% | release-1.4, fill stage |
| TopMetal1 density | kit: global 25 to 70% (TM1.c, TM1.d) | A0 42.43%, A1 keeps A0's | release-1.4, fill stage |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 128 spare cells from 53 groups, no cell added, moved or resized; frozen passed (9 of 9); the GDS differs from A0's on 14 metal, via and fill layers and on no other (`make layer-compare`, 40 layers) | release-1.4-a1 |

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

| figure | target | release 1.4 | run |
|---|---|---|---|
| clock power, typical corner, workload | at most 20 mW | A0 13.20 mW, A1 13.21 mW | release-1.4, release-1.4-a1, sign-off power |
| total power | at most 67 mW | A0 61.17 mW, A1 61.18 mW | release-1.4, release-1.4-a1, sign-off power |
| `clk` insertion delay, slow corner | | 2.011 ns | release-1.4, sign-off clocks |
| `axi_clk` insertion delay, slow corner | | 1.989 ns | release-1.4, sign-off clocks |
| skew within `clk`, slow corner | at most 0.45 ns | 0.342 ns | release-1.4, `make targets` |
| skew within `axi_clk`, slow corner | at most 0.05 ns | 0.013 ns | release-1.4, `make targets` |
| worst clock-path slew, every tree pin, both corners and modes | at most 0.30 ns | 0.228 ns (`clk`, u_decoder.u_soft_input_0.u_macro/A_CLK, slow corner, both modes) | release-1.4, `make clock-slew` |

### Before and after

Release 1.3 (run release-1.3) and release 1.4 (run release-1.4), A0's
figures; slack is sign-off's worst at each corner and mode, in ns. The RTL
differs only in the decoder's trellis code; the layout is new.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| setup, slow, func / shift | +0.0376 / +2.770 | +0.0221 / +2.233 |
| setup, typical, func / shift | +2.613 / +4.408 | +2.633 / +4.087 |
| setup, fast, func / shift | +3.339 / +5.353 | +3.357 / +5.142 |
| hold, slow, func / shift | +0.244 / +0.244 | +0.265 / +0.264 |
| hold, typical, func / shift | +0.142 / +0.142 | +0.178 / +0.178 |
| hold, fast, func / shift | +0.0632 / +0.0632 | +0.0873 / +0.0874 |
| total power, mW | 60.90 | 61.17 |
| clock power, mW | 13.01 | 13.20 |
| cell area, um2 | 955,135 | 950,769 |
| utilization | 53.1% | 52.9% |
| cells placed | 57,131 | 56,844 |
| Metal1 / Metal2 density | 35.88% / 35.14% | 38.65% / 35.92% |

## Release 1.4

This is release 1.4 of Vauxite-TEQ: revisions A0 and A1 are signed off on
a new layout. Its decoder decodes
the trellis code of ATSC A/53 Part 2; releases 1.0 to 1.3 decoded another
4-state code, so a standard broadcast came out with about one data symbol in
nine wrong, while every comparison with the reference model passed
(runs/trellis_a53.rst).

What changed from release 1.3:

- The decoder's trellis follows A/53's state update (s0 = s1 xor x1,
  s1 = s0, Z0 = s0): the specification (Decoder: Code, Traceback,
  Decisions), the reference model's encoder and decoder, and the RTL's
  predecessors and cosets (`rtl/decoder_acs.sv`) and traceback
  (`rtl/decoder_traceback.sv`). The branch metrics, ties, reliability,
  posterior means, the 24-step decisions, the latency and the throughput
  are unchanged.
- The test cases were written again by the model. The new case `a53`
  (A/53 code on channels without echo or noise; the case writer stops unless
  the model decides every transmitted bit) runs in the bench as
  `+test=adapt +case=a53`, and fails on the release 1.3 RTL (93 of 1664
  outputs differ). The case `threshold` runs at 13 dB, where revision A1's
  decisions differ from A0's again. Two model tests check A/53's encoder.
- A0 was laid out again by the whole flow from synthesis, and A1 again by
  its metal-only ECO (`eco/a1_eco.tcl`, `eco/a1.patch`) on the new A0
  database. The ECO now places the change's gates first and then relays
  every load that lies beyond its driver's reach (x plus y, from 100 um for
  an `sg13g2_a21oi_1` to 260 um for an `sg13g2_inv_1`) through the chain
  of free spare `sg13g2_inv_1`, `sg13g2_mux2_1` (select tied low) or
  `sg13g2_nand2_1` (both inputs on the net) with the least estimated delay.
  The relay script of release 1.3 left 15 pins over the 0.50 ns slew limit
  and an antenna violation on this layout.
- The routed-block ECO sizes up to `sg13g2_buf_8` the buffers that its slew
  repair adds on paths below 0.3 ns of setup slack (`flow/eco_repair.tcl`,
  `ECO_SIZE_CELL`, `ECO_SIZE_SLACK`): two `sg13g2_buf_1` on a long wire had
  left a product register at -0.199 ns.
- The metal fill covers the whole die, the 10 um margin around the core
  included, keeps 1.0 um from every pin, and fills Metal1 at the kit's
  0.42 um spacing as Metal2 (`flow/fill.json`, `flow/fill_keepout.py`,
  `flow/metal_fill.tcl`): with the release 1.3 rules the new layout's
  Metal1 and Metal2 fell below 35%.
- The documents state the front end's duty to deliver every sample, the
  strobe patterns allowed, the slot phase after reset, when a drop takes
  effect and when a sample counts as arrived, STATUS.aligned, SKEW.hold,
  SKEW.value in auto mode, MEASURED_SKEW while not valid, CONFIG's lane
  count, the settings copy, COEF_DATA's freshness and its first read after
  a core reset, the register-file reset's effect on the core, and the
  window within which `axi_clk` may arrive against `clk` (`make
  clock-window`).

Revision A0 was built and signed off from a clean checkout of commit 0b68225
with an empty build folder (run release-1.4, runs/signoff_release_1_4.rst):
`make signoff SIGNOFF_FLAGS=--record` printed `SIGNOFF PASS vauxite: 29
passed` with its record written, and was stopped when it reached A1's ECO.
On the same build, A0's hand-off package read back at all three corners,
with its bad input rejected, and `make targets`, `make clock-slew` and `make
scan-shift` passed.

Revision A1 was then built and signed off on the same build (run
release-1.4-a1, runs/signoff_release_1_4.rst, Revision A1): with the
checkout moved to commit 14c6fe4, whose changes from 0b68225 are A1's ECO
script, `eco/eco.mk` and documents, the steps of `make signoff` that follow
A0's sign-off were run one by one. `make handoff-a1` built A1 with 128 spare
cells from 53 groups, no cell added, moved or resized and no antenna
violation, wrote its package, and its layer comparison with A0 passed (14
metal, via and fill layers differ, no other). `signoff run
signoff/vauxite_a1.toml --record` printed `SIGNOFF PASS vauxite_a1: 30
passed`, A1's package read back at all three corners, and `make checks`
passed with its bad-input tests. Last, `signoff run --release` passed on
both revisions against the records just written (`SIGNOFF PASS vauxite: 30
passed`, `SIGNOFF PASS vauxite_a1: 31 passed`, record 17 of 17 each).

The earlier runs of this release are recorded in runs/runs.csv and
runs/trellis_a53.rst: release-1.4-first (commit afe9fbe, stopped after the
ECO left -0.199 ns), release-1.4-second (289c60f, stopped when the fill's
density failed on the working build), release-1.4-third (13f8ec7, stopped
when the filled margin shorted pins on the working build) and
release-1.4-fourth (77c16f4, stopped when the pins' keep-out stopped on the
supply pins).

A0 was built anew, so no ECO script or patch of the release 1.3 layout is
left behind: A1's patch is unchanged and its ECO script places its relays
anew (the script's release 1.3 relays run at commit b1c5629, on that
release's layout). The trial of
A1's change 1 (`make a1-trial`, `eco/a1_change1_trial.tcl`) stays outside
the build and CI; its record (runs/a1_trial_eco.rst) is of the routed
database of commit 9b00e07, and it was not run on this layout.

To rebuild both revisions, clone the repository at commit 14c6fe4 or a
later commit, make `build/` an empty folder (or a link to one on a larger
disk) and run `make signoff`. In run release-1.4-full (commit 14c6fe4, 8
threads, beside other runs during its first 45 minutes) it printed `SIGNOFF
PASS vauxite: 29 passed` after 1 h 49 min and `SIGNOFF PASS vauxite_a1: 30
passed` after 2 h 43 min, read back both packages (`build/handoff` and
`build/handoff/a1`) and passed `make checks` with its bad-input tests, and
ended with status 0 after 2 h 57 min. Later commits change A1's ECO script
in comments and two cell choices that it no longer reads (4502f38: the ECO
step on the working build gave the same spare cells and the same log) and
documents.

Release 1.3 (the earlier trellis code) can still be rebuilt from commit
b1c5629 in the same way (runs/signoff_release_1_3.rst), release 1.2 from
commit aa8d71e, release 1.1 from commit e80f2a7 and release 1.0 from commit
adf1400.

## Open items

These items stay open at the release. None of them is a sign-off miss.

- Crosstalk delay and noise were not analysed. Neither the flow nor sign-off
  computes them; coupling is 33.6% of the signal wire capacitance in
  sign-off's slow-corner extraction (integration notes, Timing libraries
  and analysis).
- Setup margin is thin: A0's worst path ends at
  `u_eq.g_feedforward[2].u_lane.lane_sum[27]` with +0.0221 ns in sign-off
  and +0.0103 ns with every fill shape taken as grounded (A1: +0.0195 ns
  and +0.0077 ns). A later clock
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
- Metal2 passes its global density minimum by little (A0 35.92%, A1 35.87%,
  against 35%), with the 10 um die margin filled since this release.
- The SRAM clock pins sit at the leaf level of their interface registers,
  and the repair after the tree adds hold buffers in front of the SRAM
  inputs. An earlier tap, which the review suggested, was not tried
  (design review, row 20).
- The fill's protection thresholds of 0.8 and 0.3 ns were chosen on release
  1.1 (runs/fill_1_1.rst) and not chosen again for the new tree, the new
  Liberty or this layout, which protects 11,736 nets by slack (release 1.1:
  8,387). Metal1 fills at 0.42 um since this release; its effect on timing
  is bounded only by `make fill-timing`.
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof, run again on this release's decoder, shows that it
  can't change the decoder's or the back end's ports in functional mode
  (runs/mutants.rst). Scan mode is not covered by that proof.
- The A/53 code was simulated at 64 feedback taps only: the bench can't set
  `FEEDBACK_TAPS`, so 128 taps was not run.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- The clock picture of release 1.2 (`make clock-picture`) marks drivers of
  nets whose signal type is CLOCK, so it shows 12 fewer buf_4 and 8 fewer
  buf_8 than the clock report; it was not drawn again for releases 1.3 and
  1.4.

## Using the repository

The tools the project needs are on the machine: `signoff` (the sign-off
command, installed at /usr/local/bin), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The only kit is IHP SG13G2 (`$PDK_ROOT/ihp-sg13g2`); the flow and sign-off
read its standard-cell Liberty, revision 0.1.4, in place, and the flow
platform's LEFs.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, test cases, sign-off groups lock, design, bench and mutants, the density judgement on its bad input, the flow through placement with its checks, and `signoff run --early` |
| `make function` | `signoff run` on the RTL: bench and mutants |
| `make place` | synthesis, floorplan, power grid, placement, spare cells and scan chains |
| `make eco` | the routed A0 block with its hold and slew ECO and its timing-aware metal fill, to GDS; fails when a density rule of the block's layers breaks |
| `make fill-timing` | setup and hold at each corner and mode, as extracted and with the fill drawn as grounded wires, with each unit's worst slack and the total signal capacitance (`FILL_TIMING_VARIANT=a1` for A1; `STDCELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib` and a `FILL_TIMING` folder of its own for the platform's Liberty 0.1.3) |
| `make data-slew` | data-path slew survey of A0's final layout or `SLEW_ODB`, on sign-off's extraction (`SLEW_SPEF`, `SLEW_CORNER`, `SLEW_MODE`), in build/slew |
| `make clock-window` | the window within which `axi_clk` may reach its pin against `clk`, from the worst setup and hold slack between the two clocks in a flat timing run of a package's netlist and SPEF, one corner a session (`HANDOFF_DIR`, default build/handoff), in build/checks/handoff |
| `make clock-report`, `make clock-picture` | the clock tree's cells by size, capacitance, arrivals, skew, worst slew and power estimate, and its picture over the placement, for A0's final database or `CLOCK_ODB` (`CLOCK_SPEF`, `CLOCK_CORNER`), in build/clock |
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
the stages that still match. A second `make` on the same build folder is
refused while the first one runs; give it a build folder of its own
(`FLOW_WORK`) instead.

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
