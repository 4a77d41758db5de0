Release 1.2 sign-off
====================

Run release-1.2 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit aa8d71e with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis through the clock tree of release 1.2, the
routed-block ECO and the timing-aware metal fill to GDS, wrote A0's hand-off
package, ran ``signoff run signoff/vauxite.toml``, built revision A1 from A0's
final database with its refill and hand-off package, ran ``signoff run
signoff/vauxite_a1.toml``, read both packages back and ran ``make checks``.
At the time of this record the run had finished A0's build and fill and
was signing A0 off; A1's steps, the read-back and ``make checks`` were still
to come.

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

   run release-1.2-first (commit eb2798b), A0:
   PASS  slack        39 of 39 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  power        4 of 4 items passed, 768 s
   PASS  drc          3 of 3 items passed, 1913 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures, as written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - release 1.1 (A0)
   * - setup slack, ns
     - +0.0108
     - pending
     - +0.0499
   * - hold slack, ns
     - +0.0771
     - pending
     - +0.0627
   * - clock power, mW
     - 13.36
     - pending
     - 33.02
   * - total power, mW
     - 59.40
     - pending
     - 79.31
   * - cell area, um2
     - 925,498
     - pending
     - 985,818
   * - utilization
     - 51.9%
     - pending
     - 54.3%
   * - IR drop
     - 0.14% (1.71 mV)
     - pending
     - 0.12% (1.47 mV)

The A0 figures are those of run release-1.2-first, whose A0 build inputs are
those of this run.

The fill stage's density deck, in the same run:

.. code-block:: text

   A0: Metal1 35.82%, Metal2 35.44%, Metal3 37.80%, Metal4 36.56%, Metal5 47.45%, TopMetal1 41.27%
   A0: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none

Fill timing
-----------

``make fill-timing`` of A0 and A1 on the same build, each with its own
output folder, run beside ``make signoff`` once each revision's final
database was written (``make MAKELEVEL=1 -o eco fill-timing`` and ``make
MAKELEVEL=1 -o a1-eco fill-timing FILL_TIMING_VARIANT=a1``, 4 threads). The
summaries are in runs/fill_timing_1_2:

.. code-block:: text

   A0, fill as extracted (0) and grounded (1):
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.0108   worst slack min 0.2910
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.0023   worst slack min 0.2935
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.5185   worst slack min 0.2936
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3552   worst slack min 0.0857
   signal capacitance slow_0 398.4 pF, slow_1 453.1 pF over 53453 nets

``make checks``
---------------

.. code-block:: text

   pending; the targets and clock slew checks run by hand on the run's A0
   database (outside make checks, own output folders):
   ok    clk skew 0.358 ns, limit 0.450 ns
   ok    axi_clk skew 0.015 ns, limit 0.050 ns
   ok    clk tree minus axi_clk tree +0.002 ns, limit 0.150 ns
   targets: PASS, 8 results
   clock-slew: func mode, slow corner, clk rise: 10882 pins, worst 0.217 ns at u_eq.g_feedforward[2].u_lane.g_tap[8].u_gate.u_gate/CLK, limit 0.300 ns
   clock-slew: PASS

Release bars
------------

Pending: ``signoff run --release`` of both configurations follows the run.
