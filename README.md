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

## Release 1.3, in progress

Release 1.3 closes both revisions with the kit's standard-cell Liberty,
revision 0.1.4, in place of the flow platform's 0.1.3. Timed with 0.1.4, the
release 1.2 layout misses setup by 0.221 ns at the slow corner (run
lib014-rel12, runs/liberty_1_3.rst). The rest of this page is still the
release 1.2 page, whose figures were all timed with revision 0.1.3.

What has changed so far:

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

The first clean-checkout `make signoff` of release 1.3 (commit 81859f5,
run release-1.3-first) gave `SIGNOFF PASS vauxite: 29 passed` for A0, with
setup slack +0.0376 ns and hold slack +0.0632 ns, utilization 53.1% and
60.9 mW. A1 failed sign-off's electrical check: 31 pins of its spare-cell
change were over the new slew limit (worst 0.725 ns, at the taps of the
threshold copies). Commit b1c5629 changes A1's relays (inv_1 only, every
150 um, also on the comparison's inputs); on the working build of the same
A0, A1 then passed the electrical and slack checks (setup +0.0377 ns). In
the second clean-checkout run, at commit b1c5629 (run release-1.3), A0 gave
`SIGNOFF PASS vauxite: 29 passed` with the same figures and `signoff run
--release` of A0 gave `SIGNOFF PASS vauxite: 30 passed`; A1's sign-off had
passed its electrical, slack, frozen and power checks and was still running
at this commit. With revision 0.1.3, the release-1.3 layouts keep +0.329 ns
of setup in func mode at the slow corner (runs/fill_timing_1_3).

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit aa8d71e with an empty build folder (run
`release-1.2`, runs/signoff_release_1_2.rst), unless the last column names
another run. The run rebuilt both revisions from synthesis to GDS with the
metal fill, and wrote runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.147 ns, setup uncertainty 0.21 ns | setup slack +0.011 ns in A0, +0.011 ns in A1, worst over corners and modes | release-1.2 |
| fill and timing | not extracted by sign-off | with every fill shape taken as a grounded wire (an upper bound of the fill's effect): setup at the slow corner +0.002 ns in A0 and +0.002 ns in A1 in func mode (+2.52 and +2.50 ns in shift); hold at least +0.294 ns at the slow corner and +0.086 ns at the fast corner in A0 (A1: at least +0.295 ns at the slow corner and +0.087 ns at the fast corner) | `make fill-timing` of A0 and A1 on the release-1.2 build (runs/fill_timing_1_2) |
| hold, both corners | 50 ps uncertainty | +0.077 ns in A0, +0.079 ns in A1, at the fast corner | release-1.2 |
| throughput | one symbol per 13 cycles | 13,000 cycles per 1,000 symbols, both revisions | release-1.2, bench `workload` |
| latency, equalizer output to decoded bits | at most 297 symbols, equal in both revisions | 290 symbols in A0 and A1 | release-1.2, bench `workload` and `make checks` (latency-equal) |
| decoded bits | correct after lock | 0 wrong bits in 262,893 decoded outputs of the workload (full field, multipath, 25 dB), in A0 and A1 | release-1.2, bench `workload` |
| size | about 31,000 cells | 43,004 logic cells at 64 feedback taps (corrected plan: about 43,000); 88,453 cells written by synthesis, single buffers included | runs/first_synthesis.rst; release-1.2 |
| outline | about 1.6:1, 53%; die at most 2,700,000 um2 | 2025.60 x 1266.30 um core, 1.600:1, 51.9%; die 2,636,944 um2 | release-1.2, `make checks` (targets) |
| clock trees | balanced within 150 ps at the slow corner | clk 1.997 ns, axi_clk 1.995 ns, 2 ps apart | release-1.2, `make checks` (targets) |
| spare cells | 2 to 3% of cell area, a group within 80 um of every flop | 155 groups, 2.80%, farthest flop 77.3 um | release-1.2, `make checks` (targets) |
| scan | full scan and clock gating | 7 chains on clk, 1 on axi_clk, all shift clean, equal to the flow's chain report | release-1.2, `make checks` (scan-shift) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passed | release-1.2 |
| static IR drop | 3% per rail | 0.14% (1.71 mV) at 59.4 mW | release-1.2 |
| DRC, LVS | clean | 0 DRC violations with the extra rules, LVS match, both revisions, with fill | release-1.2 |
| Metal1 density | kit: global 35 to 60% (M1.j, M1.k), every 800 um window 25 to 75% (M1Fil.h, M1Fil.k) | A0 35.8%, A1 35.8% | release-1.2, fill stage (the kit's density deck) |
| Metal2 density | as Metal1 (M2.j, M2.k, M2Fil.h, M2Fil.k) | A0 35.4%, A1 35.4% | release-1.2, fill stage |
| Metal3 density | as Metal1 (M3.j, M3.k, M3Fil.h, M3Fil.k) | A0 37.8%, A1 37.7% | release-1.2, fill stage |
| Metal4 density | as Metal1 (M4.j, M4.k, M4Fil.h, M4Fil.k) | A0 36.6%, A1 36.5% | release-1.2, fill stage |
| Metal5 density | as Metal1 (M5.j, M5.k, M5Fil.h, M5Fil.k) | A0 47.5%, A1 47.3% (release 1.1: 35.3%) | release-1.2, fill stage |
| TopMetal1 density | kit: global 25 to 70% (TM1.c, TM1.d) | 41.3% in both revisions | release-1.2, fill stage |
| A1: metal-only | no cell added, moved or resized; GDS differs only on metal, via and fill | 73 spare cells from 34 groups rewired, frozen check passed (9 of 9), equivalent to the patched RTL; 14 metal, via and fill layers differ, no base layer | release-1.2 (frozen, equiv, `make checks` layer-compare); runs/a1_eco.rst |

Every 800 um window rule on the block's layers passes in both revisions (the
kit's deck lists none). The kit's density rules on TopMetal2, Activ and
GatPoly belong to the chip, which fills those layers; the block's GDS breaks
TM2.c (no TopMetal2 fill) and AFil.g, as in release 1.1. The sign-off
configuration leaves `[decks] density` off for that reason; the fill stage
judges the block's own layers instead (integration notes, section Metal fill
and density).

### Clock tree and power

Release 1.1 figures are those of run release-1.1; the clock report is `make
clock-report` on each release's final A0 database with that run's extracted
parasitics (runs/clock_1_2.rst).

| figure | target | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| clock power, typical corner, workload | at most 20 mW | 33.0 mW | A0 13.4 mW, A1 13.4 mW | sign-off power |
| total power | at most 67 mW | 79.3 mW | A0 59.4 mW, A1 59.4 mW | sign-off power |
| clock buffers by size | from the plan | 1,992 buf_16, 71 buf_8, 13 buf_4 | 1 buf_16 (root driver), 1,183 buf_8 (931 behind gates), 554 buf_4 | clock report |
| clock buffer and inverter area | | 94,942 um2 | 36,941 um2 | clock report |
| clock net capacitance, typical | | 100.9 pF | 74.8 pF | clock report |
| `clk` insertion delay, slow corner | | 2.072 ns | 2.053 ns | sign-off clocks |
| `axi_clk` insertion delay, slow corner | | 2.128 ns | 2.014 ns | sign-off clocks |
| skew within `clk`, slow corner | at most 0.45 ns | 0.304 ns | 0.358 ns | `make checks` (targets) |
| skew within `axi_clk`, slow corner | at most 0.05 ns | 0.022 ns | 0.015 ns | `make checks` (targets) |
| worst clock-path slew, every tree pin, both corners and modes | at most 0.30 ns | not limited (0.268 ns for `clk` at the slow corner) | 0.217 ns (`clk`, a clock gate's clock pin, slow corner, both modes); `axi_clk` 0.109 ns; at most 0.098 ns at the fast corner | `make checks` (clock-slew) |
| cell area | | 985,818 um2 | 925,498 um2 | sign-off placement |
| utilization | 53 +/- 2 points | 54.3% | 51.9% | sign-off placement |

The release 1.1 skew figures come from this release's targets check, run
afterwards on release 1.1's final database; its slew figure is the one that
the clock slew check's bad-input run read on the release 1.1 layout, when no
limit was set. The core keeps its release 1.1 size: at 51.9% the utilization stays inside
the target, so the flow's sizing was not changed.

![clock tree](runs/clock_tree_1_2.png)

The picture shows the release 1.2 clock tree of A0 over its placement
(`make clock-picture`): `sg13g2_buf_4` blue, `sg13g2_buf_8` orange, the root
driver red, the clock gates green, with a line from each driver of a clock
net to the buffers and gates that it drives.

## Release 1.2

This is release 1.2 of Vauxite-TEQ, revisions A0 and A1. It changes the
clock tree, one fill rule, the flow's build record and the project's checks;
the RTL and the testbench are those of release 1.1.

What changed from release 1.1:

- The clock tree is planned in the specification (Clocking, Clock tree) and
  built to that plan: `sg13g2_buf_4` leaves of at most 8 sinks within 120 um,
  `sg13g2_buf_8` root, branch and trunk buffers with a trunk buffer every
  200 um, an `sg13g2_buf_16` root driver at the `clk` pin, SRAM clock pins
  on leaf buffers of their own, split buffers sized for their load, each
  gated branch moved towards the free registers' mean arrival, and the
  `axi_clk` delay chain trimmed after legalization (`flow/config.mk`,
  `flow/post_cts.tcl` and the clock hooks it sources). The plan was reviewed
  before it was built (design review, rows 17 to 22).
- Clock power fell from 33.0 to 13.4 mW and total power from 79.3 to
  59.4 mW in A0. Both are goals in `signoff/vauxite.toml` and
  `signoff/vauxite_a1.toml`.
- Both modes' constraints limit the clock-path slew to 0.30 ns
  (`set_max_transition -clock_path`), so the clock slew check of `make
  checks` now measures every tree pin at each corner and mode. `make checks`
  (targets) also judges the skew within each tree, with a new bad input (a
  register with four buffers in front of its clock pin).
- Metal5 fills as Metal4, at the kit's spacing with the protected nets
  kept 1.0 um away, since with the release 1.0 rules it fell below 35% on
  the new tree's routed block (`flow/fill.json`).
- The flow refuses a second top-level `make` on the same build folder,
  naming the process that holds it, and records each stage with the input
  hashes that the make saw when it started (`flow/dates.py`).
- `make clock-report` and `make clock-picture` give the tree's figures and
  picture for any database.
- The release 1.1 record quotes the read-back's package paths relative to
  the checkout.

It was built and signed off from a clean checkout of commit aa8d71e with an
empty build folder (run release-1.2, runs/signoff_release_1_2.rst). In that
one `make signoff`, both configurations printed SIGNOFF PASS (`vauxite`, 29
checks, and `vauxite_a1`, 30 checks with frozen, each with its record
written), both fill stages passed the kit's density rules on the block's
layers, the read-back of both hand-off packages passed, and `make checks`
passed with its bad-input tests. On the same build, `signoff run --release`
printed `SIGNOFF PASS vauxite: 30 passed` and `SIGNOFF PASS vauxite_a1: 31
passed` (runs release-a0-1.2 and release-a1-1.2). `signoff/pending` is
empty. The commits after aa8d71e change only the records and documents,
which no build step reads.

To rebuild the release, clone the repository at commit aa8d71e or a later
commit, make `build/` an empty folder (or a link to one on a larger disk) and
run `make signoff`. It takes about 2 h 40 min on 8 threads and ends with both
verdicts and `own checks: PASS`. The hand-off packages are then in
`build/handoff` (A0) and `build/handoff/a1` (A1).

Release 1.1 can still be rebuilt from commit e80f2a7 in the same way; its
records are runs/signoff_release_1_1.rst and runs/fill_1_1.rst. Release 1.0
can be rebuilt from commit adf1400 (runs/signoff_release.rst).

## Open items

These items stay open at the release. None of them is a sign-off miss.

- Setup margin is thin. The worst path, a feedback lane's product register
  (`u_eq.g_feedback[5].u_lane.product[20]`), keeps +0.011 ns in sign-off,
  and +0.002 ns with every fill shape taken as grounded
  (runs/fill_timing_1_2). Its capture register is clocked 0.28 ns before its
  launch register, within the skew target of 0.45 ns.
- Sign-off does not extract the fill. Its effect is bounded by `make
  fill-timing` with every fill shape taken as grounded; the floating fill was
  not extracted.
- Metal2 passes its global density minimum by little (A0 35.4%, A1
  35.4%, against 35%).
- The SRAM clock pins sit at the leaf level of their interface registers,
  and the repair after the tree adds hold buffers in front of the SRAM
  inputs. An earlier tap, which the review suggested, was not tried
  (design review, row 20).
- The fill's protection threshold of 0.8 ns was chosen from trial fills on
  the routed block of release 1.1 before the hold ECO, and that of 0.3 ns
  from A1's timing with the fill, both at the slow corner in func mode only
  (runs/fill_1_1.rst); neither was chosen again for the new tree.
- The mutant at rtl/decoder_traceback.sv:152 survives sign-off's mutation
  run. A SymbiYosys proof shows that it can't change the decoder's or the back
  end's ports in functional mode (runs/mutants.rst). Scan mode is not covered
  by that proof.
- The design's assertion `metric_bound` (path metrics within 96 after
  normalization) is not proved. A bounded run with the equalizer's strobe
  timing was clean to depth 23 only (runs/mutants.rst).
- The bench runs took 40.8 s in all in A0 (run release-1.2), against the
  40 s at which sign-off warns that gatesim and mutants get slow.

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
