Release 1.4 sign-off
====================

Run release-1.4 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 0b68225 with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis, with the decoder of the ATSC A/53 trellis code
(runs/trellis_a53.rst), through the clock tree, the routed-block ECO and the
metal fill to GDS, wrote A0's hand-off package and ran ``signoff run
signoff/vauxite.toml --record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 94 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was then stopped as it started revision A1's ECO: on the working
build fix-2, that ECO had failed A1's electrical and antenna checks on the
same A0 layout (runs/trellis_a53.rst, Revision A1). A1 was signed off later
on this build, in run release-1.4-a1 (Revision A1, below).

Revision A1
-----------

Run release-1.4-a1 continued on the same build. The checkout was moved to
commit 14c6fe4, whose changes from 0b68225 are A1's ECO script
(``eco/a1_eco.tcl``: the change's gates first, then relays within each
driver's reach; runs/trellis_a53.rst, Revision A1), ``eco/eco.mk`` and
documents. The steps of ``make signoff`` that follow A0's sign-off were then
run one at a time, on 8 threads:

.. code-block:: text

   make handoff-a1                                           20 min
   signoff run signoff/vauxite_a1.toml --record --out build/signoff/vauxite_a1
   make handoff-readback HANDOFF_DIR=build/handoff/a1
   make checks CHECKS_RESULTS=build/flow/results/ihp-sg13g2/vauxite/eco

``make handoff-a1`` found A0's stages unchanged (the build's stage records
compare content), built and synthesized A1's RTL, ran the ECO and A1's fill,
wrote A1's package and compared its GDS with A0's:

.. code-block:: text

   A1: 20 loads beyond their driver's reach relayed
   A1: 128 spare cells from 53 groups
   A1: instances added, removed, moved or resized: 0
   A1: antenna violations: 0
   Metal1 38.64%, Metal2 35.87%, Metal3 38.82%, Metal4 36.68%, Metal5 47.53%, TopMetal1 42.43%
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs

A1's sign-off, 29 min:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  lvs          12 of 12 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1738 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

and A1's package read back:

.. code-block:: text

   handoff-readback: PASS, corners slow typ fast of build/handoff/a1

``make checks`` then passed on the build with both revisions:

.. code-block:: text

   scan-shift: PASS
   x-after-reset: PASS
   targets: PASS, 8 results
   latency-equal: PASS, 290 symbols in both revisions
   clock-slew: PASS
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS (A0), fill-density: PASS (A1)
   own checks: PASS
   own checks on bad inputs: PASS

Last, ``signoff run --release`` ran on each revision, side by side, each
with an output folder of its own, with the records just written in the
checkout's ``runs/signoff.csv`` (the file committed with this record):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

Both note that the kit's extra DRC rules were not run in a release run of
over 10,000 cells; the runs with ``--record`` above ran them, with no
violation.

The change's own paths in A1's sign-off timing (slow corner for setup, fast
for hold, func mode): the hold stage's inputs ``u_eq.u_loop.fed_back[0..7]``
+0.863 ns at worst (from ``copy_threshold[0]``), the flag's input +2.055 ns,
bit 3 of the read data +3.162 ns; hold +0.202 ns at worst
(``fed_back[6]``). The block's worst paths in A1 are A0's.

Clean run of both revisions
---------------------------

Run release-1.4-full is one ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 14c6fe4 with an empty build folder, on 8 threads
(beside other runs during its first 45 minutes). It rebuilt A0 from
synthesis and A1 from A0's final database, and its A1 ECO took the same 128
spare cells:

.. code-block:: text

   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     (1 h 49 min)
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record          (2 h 43 min)
   handoff-readback: PASS, corners slow typ fast of build/handoff
   handoff-readback: PASS, corners slow typ fast of build/handoff/a1
   own checks: PASS
   own checks on bad inputs: PASS
   exit 0                                                                                       (2 h 57 min)

The records that it wrote to ``runs/signoff.csv`` equal those of runs
release-1.4 and release-1.4-a1, figure for figure.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - release 1.3 (A0)
   * - setup slack, ns
     - +0.0221
     - +0.0195
     - +0.0376
   * - hold slack, ns
     - +0.0873
     - +0.0873
     - +0.0632
   * - clock power, mW
     - 13.20
     - 13.21
     - 13.01
   * - total power, mW
     - 61.17
     - 61.18
     - 60.90
   * - cell area, um2
     - 950,769
     - 950,769
     - 955,135
   * - utilization
     - 52.9%
     - 52.9%
     - 53.1%
   * - IR drop (VDD)
     - 0.20% (2.42 mV)
     - 0.20% (2.42 mV)
     - 0.09% (1.07 mV)

A0's worst setup path at the slow corner in func mode ends at
``u_eq.g_feedforward[2].u_lane.lane_sum[27]`` (+0.0221 ns), its worst hold
path at the fast corner at ``u_decoder.u_reliability.u_macro/A_DIN[2]``
(+0.0873 ns). Coupling in sign-off's slow-corner extraction of A0
(``scripts/spef_coupling.py``):

.. code-block:: text

   slow_1p08V_125C.spef: 55468 nets, D_NET total 398.6 pF, ground 264.7 pF, coupling 133.9 pF, coupling share 33.6%

The fill stage's density deck on A0's GDS, in the same run:

.. code-block:: text

   Metal1 38.65%, Metal2 35.92%, Metal3 38.89%, Metal4 36.74%, Metal5 47.61%, TopMetal1 42.43%
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds

Fill timing, and the Liberty of revision 0.1.3
----------------------------------------------

``make fill-timing`` of A0 on the same build (runs/fill_timing_1_4), run
beside ``make signoff`` once A0's final database was written, with the kit's
Liberty 0.1.4 and once more with ``STDCELL_LIB_DIR`` set to the flow
platform's folder (revision 0.1.3), each with its own output folder:

.. code-block:: text

   A0, Liberty 0.1.4                          setup      hold
   fast corner, func mode, fill grounded 0    3.3570     0.0873
   fast corner, func mode, fill grounded 1    3.3266     0.0883
   fast corner, shift mode, fill grounded 0   5.1417     0.0874
   fast corner, shift mode, fill grounded 1   5.0592     0.0883
   slow corner, func mode, fill grounded 0    0.0221     0.2645
   slow corner, func mode, fill grounded 1    0.0103     0.2932
   slow corner, shift mode, fill grounded 0   2.2331     0.2645
   slow corner, shift mode, fill grounded 1   1.9873     0.2933
   A0, Liberty 0.1.3
   fast corner, func mode, fill grounded 0    3.3795     0.0937
   fast corner, func mode, fill grounded 1    3.3491     0.1111
   fast corner, shift mode, fill grounded 0   5.1602     0.0937
   fast corner, shift mode, fill grounded 1   5.0783     0.1111
   slow corner, func mode, fill grounded 0    0.2643     0.2843
   slow corner, func mode, fill grounded 1    0.2525     0.3261
   slow corner, shift mode, fill grounded 0   2.2663     0.2843
   slow corner, shift mode, fill grounded 1   2.0194     0.3262

With the fill grounded, A0's worst setup path keeps +0.0103 ns.

``make fill-timing FILL_TIMING_VARIANT=a1`` of A1 on the build of run
release-1.4-full (runs/fill_timing_1_4, a1_summary.txt), after that run had
ended:

.. code-block:: text

   A1, Liberty 0.1.4                          setup      hold
   fast corner, func mode, fill grounded 0    3.3539     0.0873
   fast corner, func mode, fill grounded 1    3.3237     0.0885
   fast corner, shift mode, fill grounded 0   5.1417     0.0874
   fast corner, shift mode, fill grounded 1   5.0600     0.0885
   slow corner, func mode, fill grounded 0    0.0195     0.2645
   slow corner, func mode, fill grounded 1    0.0077     0.2892
   slow corner, shift mode, fill grounded 0   2.2332     0.2645
   slow corner, shift mode, fill grounded 1   1.9898     0.2893

With A1's fill grounded, the worst setup path (A0's, at ``lane_sum[27]``)
keeps +0.0077 ns; the recursion loop, which holds A1's change, keeps
+0.2710 ns at its worst endpoint.

Window of axi_clk
-----------------

``make clock-window`` on the same build's A0 package:

.. code-block:: text

   clock-window: slow axi_clk may reach its pin from -0.619 ns to +0.603 ns against clk
   clock-window: typ axi_clk may reach its pin from -0.353 ns to +0.361 ns against clk
   clock-window: fast axi_clk may reach its pin from -0.205 ns to +0.204 ns against clk

Run clock-window-a1-1.4 is ``make clock-window`` on A1's package of run
release-1.4-a1 (``HANDOFF_DIR`` set to that build's ``handoff/a1``, checkout
at commit 120037d, whose ``scripts/clock_window.tcl`` and
``scripts/handoff.mk`` are those of 14c6fe4), 4 threads, about 30 s:

.. code-block:: text

   clock-window: slow setup clk -> axi_clk +3.1553 ns at u_regs.s_axi_rdata[6]$_DFFE_PN0P_/D
   clock-window: slow hold clk -> axi_clk +0.6046 ns at u_regs.s_axi_rdata[23]$_DFFE_PN0P_/D
   clock-window: slow setup axi_clk -> clk +0.7220 ns at u_eq.coef_snapshot[11]$_DFF_PN0_/D
   clock-window: slow hold axi_clk -> clk +0.6180 ns at u_align.skew_in_use[3]$_DFF_PN0_/D
   clock-window: slow axi_clk may reach its pin from -0.618 ns to +0.605 ns against clk
   clock-window: typ setup clk -> axi_clk +4.6206 ns at u_regs.s_axi_rdata[6]$_DFFE_PN0P_/D
   clock-window: typ hold clk -> axi_clk +0.3617 ns at u_regs.s_axi_rdata[23]$_DFFE_PN0P_/D
   clock-window: typ setup axi_clk -> clk +3.1715 ns at u_eq.coef_snapshot[11]$_DFF_PN0_/D
   clock-window: typ hold axi_clk -> clk +0.3527 ns at u_align.skew_in_use[3]$_DFF_PN0_/D
   clock-window: typ axi_clk may reach its pin from -0.353 ns to +0.362 ns against clk
   clock-window: fast setup clk -> axi_clk +5.4668 ns at u_regs.s_axi_rdata[6]$_DFFE_PN0P_/D
   clock-window: fast hold clk -> axi_clk +0.2039 ns at u_regs.s_axi_rdata[23]$_DFFE_PN0P_/D
   clock-window: fast setup axi_clk -> clk +4.5314 ns at u_eq.u_snapshot_gate.u_gate/GATE
   clock-window: fast hold axi_clk -> clk +0.2053 ns at u_align.skew_in_use[3]$_DFF_PN0_/D
   clock-window: fast axi_clk may reach its pin from -0.205 ns to +0.204 ns against clk

The four worst paths end at the same registers as A0's at every corner
(the logs of A0's run above, in the same build, name the same endpoints;
A0's slacks differ from A1's by at most 0.0023 ns). None ends at A1's new
paths between the clocks, the saturation flag's input (``spare_065_0/D``,
from the STATUS read's clear strobe) or bit 3 of the read data, so those
paths have no less slack than the ones that bound the window; A1's change hold
of +0.202 ns above is within ``clk`` (at ``fed_back[6]``). A1's window
differs from A0's by at most 0.002 ns, and the window that holds for both
revisions is the intersection:

.. code-block:: text

   corner    A0                     A1                     both
   slow      -0.619 to +0.603 ns    -0.618 to +0.605 ns    -0.618 to +0.603 ns
   typ       -0.353 to +0.361 ns    -0.353 to +0.362 ns    -0.353 to +0.361 ns
   fast      -0.205 to +0.204 ns    -0.205 to +0.204 ns    -0.205 to +0.204 ns

Over all corners and both revisions: -0.205 to +0.204 ns. The same command
on the A1 package of run release-1.4-full, whose netlist, constraints and
Liberty files equal those of release-1.4-a1 and whose SPEF files differ
only in their date lines, printed the same 15 lines.

On a copy of the package without ``vauxite_typ.spef`` it failed, as it
should (working build fix-2):

.. code-block:: text

   clock-window: FAIL typ, no file vauxite_typ.spef in /tmp/badpkg
   clock-window: FAIL, corners typ, logs in build/checks/handoff/clock_window_badpkg

Project checks on A0
--------------------

Run by hand on the same build once A0's sign-off had ended (``make
targets``, ``make clock-slew``, ``make scan-shift``, ``make
handoff-readback`` and ``make handoff-readback-detects`` on A0's package):

.. code-block:: text

     ok    utilization 52.9% (cells 950769 um2 without fill and decap, macros 406551 um2, core 2566233 um2), target 53% +/- 2 points
     ok    core 2026.56 x 1266.30 um, aspect 1.600, target 1.6 +/- 0.05
     ok    150 spare groups, 25039 um2, 2.63% of the cell area, target 2% to 3%
     ok    0 of 6912 functional flops beyond 80 um of a spare group, farthest 77.5 um (u_eq.u_sum.group_sum\[79\]$_DFF_PN0_)
     ok    clk skew 0.342 ns, limit 0.450 ns
     ok    axi_clk skew 0.013 ns, limit 0.050 ns
     ok    clk tree minus axi_clk tree -0.015 ns, limit 0.150 ns
   targets: PASS, 8 results
   clock-slew: func mode, slow corner, clk rise: 10825 pins, worst 0.228 ns at u_decoder.u_soft_input_0.u_macro/A_CLK, limit 0.300 ns
   clock-slew: PASS
   scan-shift: PASS
   handoff-readback: PASS, corners slow typ fast of build/handoff
   handoff-readback: FAIL slow, 2 misses in build/checks/handoff/readback_case
