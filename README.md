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
clean checkout of commit b1c5629 with an empty build folder (run
`release-1.3`, runs/signoff_release_1_3.rst), unless the last column names
another run. The run rebuilt both revisions from synthesis to GDS with the
metal fill, and wrote runs/signoff.csv. Timing, power and slew use the kit's
standard-cell Liberty, revision 0.1.4, at `slow_1p08V_125C`,
`typ_1p20V_25C` and `fast_1p32V_m40C`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.0376 ns in A0, +0.0377 ns in A1, worst over corners and modes (func mode at the slow corner); shift mode +2.770 ns in A0, +2.556 ns in A1 | release-1.3 |
| hold, slow and fast corners | 50 ps uncertainty | +0.0632 ns in A0, +0.0632 ns in A1, at the fast corner; at least +0.244 ns (A0) and +0.244 ns (A1) at the slow corner | release-1.3 |
| data-path slew, every corner and mode | at most 0.50 ns (specification, Clocking, Data-path slew) | sign-off's electrical check passed in both revisions; worst 0.491 ns in A0 and 0.491 ns in A1 at the slow corner in func mode | release-1.3; `make data-slew` on the release build |
| fill and timing | not extracted by sign-off | with every fill shape taken as a grounded wire (an upper bound of the fill's effect): setup at the slow corner +0.0226 ns in A0 and +0.0230 ns in A1 in func mode (+2.37 and +2.23 ns in shift); hold at least +0.2440 ns at the slow corner and +0.0632 ns at the fast corner in A0 (A1: +0.2440 and +0.0632 ns) | `make fill-timing` of A0 and A1 on the release-1.3 build (runs/fill_timing_1_3) |
| Liberty 0.1.3 | a chip team still on the platform's revision sees no miss | setup at the slow corner +0.3290 ns (func) and +2.80 ns (shift) in A0, +0.3292 and +2.66 ns in A1; hold at least +0.2559 ns (slow) and +0.0729 ns (fast) in A0, +0.2559 and +0.0729 ns in A1; as extracted, both modes | `make fill-timing STDCELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib` of A0 and A1 on the release-1.3 build (runs/fill_timing_1_3) |
| crosstalk | | not analysed: coupling is 132.7 pF of the 398.9 pF of signal wire capacitance (33.3%) in sign-off's slow-corner extraction of A0 | `scripts/spef_coupling.py` on release-1.3 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols, both revisions | release-1.3, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and A1 | release-1.3, bench `workload` and `make checks` (latency-equal) |
| decoded bits | correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB), in A0 and A1 | release-1.3, bench `workload` |
| size | about 31,000 cells | 42,722 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,453 cells written by synthesis, single buffers included | release-1.3 (size); runs/first_synthesis.rst |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2025.60 x 1266.30 um core, 1.600:1, 53.1%; die 2,636,944 um2 | release-1.3, `make checks` (targets) |
| clock trees | balanced within 150 ps at the slow corner | clk 1.956 ns, axi_clk 1.990 ns, 35 ps apart | release-1.3, `make checks` (targets) |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 156 groups, 2.73%, farthest flop 77.9 um | release-1.3, `make checks` (targets) |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean, equal to the flow's chain report | release-1.3, `make checks` (scan-shift) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.3 |
| static IR drop | 3% per rail | 0.09% (1.07 mV) in A0 at 60.9 mW, 0.09% in A1 | release-1.3 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, both revisions, with fill | release-1.3 |
| Metal1 density | kit: global 35 to 60% (M1.j, M1.k), every 800 um window 25 to 75% (M1Fil.h, M1Fil.k) | A0 35.88%, A1 35.84% | release-1.3, fill stage (the kit's density deck) |
| Metal2 density | as Metal1 (M2.j, M2.k, M2Fil.h, M2Fil.k) | A0 35.14%, A1 35.06% | release-1.3, fill stage |
| Metal3 density | as Metal1 (M3.j, M3.k, M3Fil.h, M3Fil.k) | A0 37.64%, A1 37.57% | release-1.3, fill stage |
| Metal4 density | as Metal1 (M4.j, M4.k, M4Fil.h, M4Fil.k) | A0 36.89%, A1 36.78% | release-1.3, fill stage |
| Metal5 density | as Metal1 (M5.j, M5.k, M5Fil.h, M5Fil.k) | A0 48.47%, A1 48.29% | release-1.3, fill stage |
| TopMetal1 density | kit: global 25 to 70% (TM1.c, TM1.d) | A0 41.27%, A1 41.27% | release-1.3, fill stage |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 103 spare cells from 45 groups rewired, 56 of them inverters that relay the long connections, frozen check passed (9 of 9), equivalent to the patched RTL; 14 metal, via and fill layers differ, no base layer | release-1.3 (frozen, equiv, `make checks` layer-compare); runs/a1_eco.rst |

Every 800 um window rule on the block's layers passes in both revisions (the
kit's deck lists none). The kit's density rules on TopMetal2, Activ and
GatPoly belong to the chip, which fills those layers; the block's GDS breaks
TM2.c (no TopMetal2 fill) and AFil.g, as in release 1.2. The sign-off
configuration leaves `[decks] density` off for that reason; the fill stage
judges the block's own layers instead (integration notes, section Metal fill
and density).

### Clock tree and power

The clock tree is built to the plan of release 1.2 (specification, Clocking,
Clock tree), unchanged.

| figure | target | release 1.3 | run |
|---|---|---|---|
| clock power, typical corner, workload | at most 20 mW | A0 13.01 mW, A1 13.02 mW | release-1.3, sign-off power |
| total power | at most 67 mW | A0 60.90 mW, A1 60.92 mW | release-1.3, sign-off power |
| `clk` insertion delay, slow corner | | 2.013 ns | release-1.3, sign-off clocks |
| `axi_clk` insertion delay, slow corner | | 2.008 ns | release-1.3, sign-off clocks |
| skew within `clk`, slow corner | at most 0.45 ns | 0.385 ns | release-1.3, `make checks` (targets) |
| skew within `axi_clk`, slow corner | at most 0.05 ns | 0.022 ns | release-1.3, `make checks` (targets) |
| worst clock-path slew, every tree pin, both corners and modes | at most 0.30 ns | 0.163 ns (`clk`, a clock gate's clock pin, slow corner, both modes); `axi_clk` 0.100 ns; at most 0.105 ns at the fast corner | release-1.3, `make checks` (clock-slew) |

### Before and after

Release 1.2 as signed off (Liberty 0.1.3, run release-1.2), the same layout
timed with the kit's Liberty 0.1.4 (sign-off's timing and power checks, run
lib014-rel12), and release 1.3 (run release-1.3). Figures are A0's; the
release 1.2 layout's A1 read -0.2208 ns setup and +0.0665 ns hold with
0.1.4 (lib014-rel12). Slack is sign-off's worst at each corner and mode, in
ns.

| figure | release 1.2, Liberty 0.1.3 | release 1.2, Liberty 0.1.4 | release 1.3, Liberty 0.1.4 |
|---|---|---|---|
| setup, slow, func | +0.0108 | -0.2209 (121 endpoints, -3.75 ns in all) | +0.0376 |
| setup, slow, shift | +2.854 | +2.808 | +2.770 |
| setup, typical, func / shift | +2.663 / +4.470 | +2.488 / +4.441 | +2.613 / +4.408 |
| setup, fast, func / shift | +3.399 / +5.391 | +3.376 / +5.367 | +3.339 / +5.353 |
| hold, slow, func / shift | +0.291 / +0.291 | +0.256 / +0.257 | +0.244 / +0.244 |
| hold, typical, func / shift | +0.163 / +0.163 | +0.148 / +0.148 | +0.142 / +0.142 |
| hold, fast, func / shift | +0.077 / +0.077 | +0.066 / +0.066 | +0.0632 / +0.0632 |
| total power, mW | 59.40 | 60.40 | 60.90 |
| clock power, mW | 13.36 | 13.60 | 13.01 |
| cell area, um2 | 925,498 | 925,498 (same layout) | 955,135 |
| utilization | 51.9% | 51.9% | 53.1% |
| cells placed | 54,913 | 54,913 | 57,131 |
| worst data-path slew, slow, func | 1.748 ns | 1.755 ns | 0.491 ns |
| data pins above 0.50 ns, slow, func | 3,869 | 4,292 | 0 |

The worst data-path slew comes from `make data-slew` with each run's
sign-off extraction at the slow corner (release 1.2's with 0.1.3, lib014-rel12's
with 0.1.4). The paths, their classes and the fixes are in
runs/liberty_1_3.rst.

## Release 1.3

This is release 1.3 of Vauxite-TEQ, revisions A0 and A1. It closes both
revisions with the kit's standard-cell Liberty, revision 0.1.4 (November
2025), in place of the flow platform's revision 0.1.3 (June 2025); the RTL,
the testbench and the clock tree plan are those of release 1.2.

What changed from release 1.2:

- The flow and sign-off read the kit's standard-cell Liberty, revision
  0.1.4, in place of the flow platform's 0.1.3, for all three corners
  (`flow/config.mk`, the `[[corner]]` entries of
  `signoff/vauxite_common.toml`). The LEFs stay the platform's. The
  specification (Clocking, Standard-cell library), the integration notes
  (Timing libraries and analysis, Hand-off views) and this page name the
  revision.
- Both modes limit the data-path slew to 0.50 ns
  (`set_max_transition -data_path` in `constraints/vauxite_common.sdc`),
  derived in the specification (Clocking, Data-path slew) from the scan
  flop's setup tables and the period. Sign-off's electrical check judges it.
- The routed-block ECO takes out chains of four or more single-load repair
  buffers before its hold repair and routes again every net whose
  connections it changed (`flow/eco_repair.tcl`, `ECO_CHAIN_MIN`). It also
  times the slow corner on the extraction spread by 1.12, as sign-off
  spreads it.
- Each spare group leaves room after its flop for the widest size of the
  flop's cell (`flow/spares.tcl`), since repair may upsize a spare flop in
  its group.
- New reports: `make data-slew` (data-path slew survey of a layout),
  `scripts/path_classes.tcl` (setup misses by class, with the repair
  buffers, slowest stage and end slew of each path) and
  `scripts/spef_coupling.py` (coupling share of an extraction).
  `make fill-timing STDCELL_LIB_DIR=...` times a layout with another
  Liberty folder, such as the platform's 0.1.3.
- Revision A1's change relays every connection longer than 150 um through
  spare `sg13g2_inv_1` cells, its comparison included, so that it meets the
  new slew limit without adding a cell (`eco/a1_eco.tcl`,
  `A1_RELAY_SPAN` in `eco/eco.mk`; runs/liberty_1_3.rst).

It was built and signed off from a clean checkout of commit b1c5629 with an
empty build folder (run release-1.3, runs/signoff_release_1_3.rst). In that one `make signoff` (8,362 s, exit 0), both configurations printed
SIGNOFF PASS (`vauxite`, 29 checks, and `vauxite_a1`, 30 checks with frozen,
each with its record written), both fill stages passed the kit's density
rules on the block's layers, the read-back of both hand-off packages passed,
and `make checks` passed with its bad-input tests. On the same build,
`signoff run --release` printed `SIGNOFF PASS vauxite: 30 passed` and
`SIGNOFF PASS vauxite_a1: 31 passed` (runs release-a0-1.3 and
release-a1-1.3).
`signoff/pending` is empty. The commits after b1c5629 change only the
records and documents, which no build step reads.

An earlier run of the same kind at commit 81859f5 (run release-1.3-first)
signed off A0 with the same A0 figures, and failed A1 on 31 pins over the
new slew limit; its read-back and `make checks` passed, and it exited with 2.
Commit b1c5629 changed A1's relays (runs/signoff_release_1_3.rst).

To rebuild the release, clone the repository at commit b1c5629 or a later
commit, make `build/` an empty folder (or a link to one on a larger disk) and
run `make signoff`. It takes about 2 h 20 min on 8 threads and ends with both
verdicts and `own checks: PASS`. The hand-off packages are then in
`build/handoff` (A0) and `build/handoff/a1` (A1).

Release 1.2 can still be rebuilt from commit aa8d71e in the same way (its
records are runs/signoff_release_1_2.rst and runs/clock_1_2.rst), release
1.1 from commit e80f2a7 and release 1.0 from commit adf1400.

## Open items

These items stay open at the release. None of them is a sign-off miss.

- Crosstalk delay and noise were not analysed. Neither the flow nor sign-off
  computes them; coupling is 33.3% of the signal wire capacitance in
  sign-off's slow-corner extraction (integration notes, Timing libraries
  and analysis).
- Setup margin is thin. The worst paths end at the product registers of
  feed-forward lanes 0 and 3 (`u_eq.g_feedforward[0].u_lane.update_product[20]`
  at +0.0376 ns in sign-off, +0.0226 ns with every fill shape
  taken as grounded). The tap registers behind their clock gates are clocked
  about 0.3 ns before the late free leaves that launch their update paths; a
  later target for those gated branches was worked out but not built
  (runs/liberty_1_3.rst).
- A1's saturation flag input (`spare_083_0/D`) keeps +0.837 ns at the slow
  corner as extracted but only +0.134 ns with every fill shape taken as
  grounded (release 1.2: +1.83 and +1.37 ns): the relays every 150 um
  lengthen its OR tree, and its long wires run through the refill.
- A setup repair in the routed-block ECO was tried and left out: on the
  release 1.2 layout it made sign-off's worst slack worse (-0.221 to
  -0.354 ns), since the nets that it changed were rerouted longer than its
  estimates (runs/liberty_1_3.rst).
- Sign-off does not extract the fill. Its effect is bounded by `make
  fill-timing` with every fill shape taken as grounded; the floating fill was
  not extracted.
- Metal2 passes its global density minimum by little (A0 35.14%, A1
  35.06%, against 35%).
- The SRAM clock pins sit at the leaf level of their interface registers,
  and the repair after the tree adds hold buffers in front of the SRAM
  inputs. An earlier tap, which the review suggested, was not tried
  (design review, row 20).
- The fill's protection thresholds of 0.8 and 0.3 ns were chosen on release
  1.1 (runs/fill_1_1.rst) and not chosen again for the new tree or the new
  Liberty.
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof shows that it can't change the decoder's or the back
  end's ports in functional mode (runs/mutants.rst). Scan mode is not covered
  by that proof.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- The clock picture of release 1.2 (`make clock-picture`) marks drivers of
  nets whose signal type is CLOCK, so it shows 12 fewer buf_4 and 8 fewer
  buf_8 than the clock report; it was not drawn again for release 1.3.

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
