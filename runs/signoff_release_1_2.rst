Release 1.2 sign-off
====================

Run release-1.2 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit aa8d71e with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis through the clock tree of release 1.2, the
routed-block ECO and the timing-aware metal fill to GDS, wrote A0's hand-off
package, ran ``signoff run signoff/vauxite.toml``, built revision A1 from A0's
final database with its refill and hand-off package, ran ``signoff run
signoff/vauxite_a1.toml``, read both packages back and ran ``make checks``.
The whole run took 2 h 40 min (9,593 s) and exited with 0: both verdicts were SIGNOFF PASS,
the read-back of both hand-off packages passed, and ``make checks`` passed
with its bad-input tests.

An earlier run of the same kind, on a clone of commit eb2798b (run
release-1.2-first), gave ``SIGNOFF PASS vauxite: 29 passed`` for A0 with the
same A0 figures as below, since commit aa8d71e changes only A1's ECO script.
It was stopped while A1's sign-off ran, because A1's timing before fill read
-0.132 ns at the slow corner on the saturation flag's input (runs/a1_eco.rst,
section Release 1.2). A run before that, at commit f29f2ef, was stopped at
the clock tree stage, when the first working build's fill broke the Metal5
density rule (runs/clock_1_2.rst).

Verdicts
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 107 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1819 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 113 s
   PASS  frozen       9 of 9 items passed, 236 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

``goals`` holds the new clock and total power goals of both configurations
(at most 20 and 67 mW) besides the specification's three.

Sign-off's figures, as written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - release 1.1 (A0)
   * - setup slack, ns
     - +0.0108
     - +0.0108
     - +0.0499
   * - hold slack, ns
     - +0.0771
     - +0.0789
     - +0.0627
   * - clock power, mW
     - 13.36
     - 13.37
     - 33.02
   * - total power, mW
     - 59.40
     - 59.42
     - 79.31
   * - cell area, um2
     - 925,498
     - 925,498
     - 985,818
   * - utilization
     - 51.9%
     - 51.9%
     - 54.3%
   * - IR drop
     - 0.14% (1.71 mV)
     - 0.14% (1.71 mV)
     - 0.12% (1.47 mV)

The A0 figures equal those of run release-1.2-first, whose A0 build inputs
are those of this run. The worst setup path of both revisions is
``u_eq.g_feedback[5].u_lane.product[20]``; A1's saturation flag input keeps
+1.37 ns with the fill grounded (below).

The fill stage's density deck, in the same run:

.. code-block:: text

   A0: Metal1 35.82%, Metal2 35.44%, Metal3 37.80%, Metal4 36.56%, Metal5 47.45%, TopMetal1 41.27%
   A0: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none
   A1: Metal1 35.79%, Metal2 35.37%, Metal3 37.73%, Metal4 36.46%, Metal5 47.29%, TopMetal1 41.27%
   A1: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none

The lowest 800 um windows of A0 (``scripts/fill_windows.py``, a report):
Metal1 35.1%, Metal2 29.3%, Metal3 31.1%, Metal4 30.3%, Metal5 43.4%,
TopMetal1 40.9%.

Fill timing
-----------

``make fill-timing`` of A0 and A1 on the same build, each with its own
output folder, run beside ``make signoff`` once each revision's final
database was written (``make MAKELEVEL=1 -o eco fill-timing`` and ``make
MAKELEVEL=1 -o a1-eco fill-timing FILL_TIMING_VARIANT=a1``, 4 threads). The
summaries are in runs/fill_timing_1_2:

.. code-block:: text

   A0:
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.0108   worst slack min 0.2910
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.0023   worst slack min 0.2935
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.5185   worst slack min 0.2936
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3552   worst slack min 0.0857
   signal capacitance slow_0 398.4 pF, slow_1 453.1 pF over 53453 nets
   A1:
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.0108   worst slack min 0.2910
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.0023   worst slack min 0.2947
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.5038   worst slack min 0.2948
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3550   worst slack min 0.0871
   unit max other                 1.3674  spare_084_0/D   (slow, func, fill grounded)
   signal capacitance slow_0 402.2 pF, slow_1 456.9 pF over 53525 nets

The grounded bound keeps every figure non-negative, A0's and A1's worst
setup path with 2 ps.

``make checks``
---------------

.. code-block:: text

   scan-shift: 7070 of 7070 scan flops on the chains
   scan-shift: PASS
   latency-equal: PASS, 290 symbols in both revisions
     ok    clk skew 0.358 ns, limit 0.450 ns
     ok    axi_clk skew 0.015 ns, limit 0.050 ns
     ok    clk tree minus axi_clk tree +0.002 ns, limit 0.150 ns
   targets: PASS, 8 results
   clock-slew: func mode, slow corner, clk rise: 10882 pins, worst 0.217 ns at u_eq.g_feedforward[2].u_lane.g_tap[8].u_gate.u_gate/CLK, limit 0.300 ns
   clock-slew: PASS
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds   (A0 and A1)
   own checks: PASS
   scan-shift: FAIL, no chain report at build/checks/no_scan_chains.txt   (bad input)
   FAIL  clk skew 0.686 ns, limit 0.450 ns   (bad input: four buffers in front of one register's clock pin)
   clock-slew: func mode, slow corner: 22027 pins over their limit   (bad input: a 20 ps limit)
   latency-equal: A0 and A1 differ: 290 against 291 symbols   (bad input)
   layer-compare: FAIL, 4 base layers differ: Activ.drawing (1/0), GatPoly.drawing (5/0), Cont.drawing (6/0), pSD.drawing (14/0)   (bad input)
   fill-density: FAIL M2Fil.h on Metal2: 13 windows of 800 x 800 um, worst 19.0%   (bad input)
   own checks on bad inputs: PASS

The read-back of both packages, in the same run:

.. code-block:: text

   handoff-readback: PASS slow, abstract, timing model, netlist, parasitics, constraints, spare map and scan chains of build/handoff agree
   handoff-readback: PASS slow, abstract, timing model, netlist, parasitics, constraints, spare map and scan chains of build/handoff/a1 agree

(and the same at typ and fast), with its bad input rejected
(``handoff-readback: FAIL slow, 2 misses``).

Release bars
------------

Both configurations were run with ``--release`` on the same build, each
with its own output folder (runs release-a0-1.2 and release-a1-1.2, 4
threads each), A0's beside the run's A1 steps and A1's beside its A1
sign-off:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

The release bars gave the same verdicts as the ordinary runs, without the
kit's extra DRC rules, which a release of over 10,000 cells leaves out.
