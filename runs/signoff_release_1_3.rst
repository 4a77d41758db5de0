Release 1.3 sign-off
====================

Run release-1.3 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit b1c5629 with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis with the kit's standard-cell Liberty revision
0.1.4 and the data-path slew limit, through the clock tree of release 1.2,
the routed-block ECO and the timing-aware metal fill to GDS, wrote A0's
hand-off package, ran ``signoff run signoff/vauxite.toml``, built revision
A1 from A0's final database with its refill and hand-off package, ran
``signoff run signoff/vauxite_a1.toml``, read both packages back and ran
``make checks``. The whole run took 2 h 19 min (8,362 s) and exited with 0: both verdicts were SIGNOFF PASS, the read-back of both hand-off packages passed, and ``make checks`` passed with its bad-input tests.

An earlier run of the same kind, on a clone of commit 81859f5 (run
release-1.3-first, 7,964 s, exit 2), gave ``SIGNOFF PASS vauxite: 29
passed`` for A0 with the same A0 figures as below, since commit b1c5629
changes only A1's ECO script and its relay span. A1 failed there:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 87 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst spare_097_9/B 0.7253 ns (at most 0.5), spare_097_7/A1 0.7253 ns (at most 0.5)
   SIGNOFF FAIL vauxite_a1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Its read-back and ``make checks`` passed. The change to A1's relays and the
trials behind it are in runs/liberty_1_3.rst (Revision A1 and the slew
limit).

Verdicts
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        39 of 39 items passed, 92 s
   PASS  power        4 of 4 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        39 of 39 items passed, 107 s
   PASS  frozen       9 of 9 items passed, 213 s
   PASS  power        4 of 4 items passed, 735 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

``goals`` holds the clock and total power goals of both configurations (at
most 20 and 67 mW) besides the specification's three. Both configurations
read the kit's Liberty 0.1.4 through their ``[[corner]]`` entries.

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - release 1.2 (A0, Liberty 0.1.3)
   * - setup slack, ns
     - +0.0376
     - +0.0377
     - +0.0108
   * - hold slack, ns
     - +0.0632
     - +0.0632
     - +0.0771
   * - clock power, mW
     - 13.01
     - 13.02
     - 13.36
   * - total power, mW
     - 60.90
     - 60.92
     - 59.40
   * - cell area, um2
     - 955,135
     - 955,135
     - 925,498
   * - utilization
     - 53.1%
     - 53.1%
     - 51.9%
   * - IR drop
     - 0.09% (1.07 mV)
     - 0.09% (1.07 mV)
     - 0.14% (1.71 mV)

The worst setup path of both revisions ends at
``u_eq.g_feedforward[0].u_lane.update_product[20]``. At the slow corner in
func mode, A1's saturation flag input (``spare_083_0/D``) keeps +0.837 ns
as extracted and +0.134 ns with the fill grounded (``unit max other`` in
runs/fill_timing_1_3/a1_summary.txt), against +1.83 and +1.37 ns in release
1.2: its relays at 150 um lengthen the OR tree, and its long wires run
through the refill.

Data-path slew (``make data-slew`` on the same build, sign-off's slow-corner
extraction, func mode):

.. code-block:: text

   A0: data-slew: 177223 pins, worst 0.4913 ns at u_decoder.u_soft_input_1.u_macro/A_DIN[7]
   A0: data-slew: above 0.50 ns: 0 pins
   A1: data-slew: 177223 pins, worst 0.4913 ns at u_decoder.u_soft_input_1.u_macro/A_DIN[7]
   A1: data-slew: above 0.50 ns: 0 pins

Coupling (``scripts/spef_coupling.py`` on sign-off's slow-corner extraction):

.. code-block:: text

   A0: 55702 nets, D_NET total 398.9 pF, ground 266.2 pF, coupling 132.7 pF, coupling share 33.3%
   A1: 55796 nets, D_NET total 402.6 pF, ground 268.3 pF, coupling 134.3 pF, coupling share 33.4%

The fill stage's density deck, in the same run:

.. code-block:: text

   A0: Metal1 35.88%, Metal2 35.14%, Metal3 37.64%, Metal4 36.89%, Metal5 48.47%, TopMetal1 41.27%
   A0: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none
   A1: Metal1 35.84%, Metal2 35.06%, Metal3 37.57%, Metal4 36.78%, Metal5 48.29%, TopMetal1 41.27%
   A1: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none

Fill timing, and the Liberty of revision 0.1.3
----------------------------------------------

``make fill-timing`` of A0 and A1 on the same build, run beside ``make
signoff`` once each revision's final database was written, each with its
own output folder: with the kit's Liberty 0.1.4, and once more with
``STDCELL_LIB_DIR=$FLOW_HOME/platforms/ihp-sg13g2/lib`` (revision 0.1.3).
The environment of the 0.1.3 sessions was read while they ran:
``SLOW_LIB_FILES=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
...``. The summaries are in runs/fill_timing_1_3:

.. code-block:: text

   A0, Liberty 0.1.4:
   Fill timing: fast corner, func mode, fill grounded 0    worst slack max 3.3391   worst slack min 0.0632
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3073   worst slack min 0.0935
   Fill timing: fast corner, shift mode, fill grounded 0   worst slack max 5.3534   worst slack min 0.0632
   Fill timing: fast corner, shift mode, fill grounded 1   worst slack max 5.2215   worst slack min 0.0935
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.0376   worst slack min 0.2440
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.0226   worst slack min 0.2641
   Fill timing: slow corner, shift mode, fill grounded 0   worst slack max 2.7695   worst slack min 0.2441
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.3658   worst slack min 0.2641
   signal capacitance slow_0 398.9 pF over 55702 nets; slow_1 455.1 pF over 55702 nets
   A1, Liberty 0.1.4:
   Fill timing: fast corner, func mode, fill grounded 0    worst slack max 3.3389   worst slack min 0.0632
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3048   worst slack min 0.0935
   Fill timing: fast corner, shift mode, fill grounded 0   worst slack max 5.2986   worst slack min 0.0632
   Fill timing: fast corner, shift mode, fill grounded 1   worst slack max 5.1937   worst slack min 0.0935
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.0377   worst slack min 0.2440
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.0230   worst slack min 0.2624
   Fill timing: slow corner, shift mode, fill grounded 0   worst slack max 2.5561   worst slack min 0.2441
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.2332   worst slack min 0.2625
   signal capacitance slow_0 402.6 pF over 55796 nets; slow_1 458.7 pF over 55796 nets
   A0, Liberty 0.1.3:
   Fill timing: fast corner, func mode, fill grounded 0    worst slack max 3.3644   worst slack min 0.0729
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3302   worst slack min 0.1032
   Fill timing: fast corner, shift mode, fill grounded 0   worst slack max 5.3713   worst slack min 0.0729
   Fill timing: fast corner, shift mode, fill grounded 1   worst slack max 5.2391   worst slack min 0.1032
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.3290   worst slack min 0.2559
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.3142   worst slack min 0.3030
   Fill timing: slow corner, shift mode, fill grounded 0   worst slack max 2.7994   worst slack min 0.2560
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.3958   worst slack min 0.3030
   signal capacitance slow_0 398.9 pF over 55702 nets; slow_1 455.1 pF over 55702 nets
   A1, Liberty 0.1.3:
   Fill timing: fast corner, func mode, fill grounded 0    worst slack max 3.3642   worst slack min 0.0729
   Fill timing: fast corner, func mode, fill grounded 1    worst slack max 3.3301   worst slack min 0.1032
   Fill timing: fast corner, shift mode, fill grounded 0   worst slack max 5.3529   worst slack min 0.0729
   Fill timing: fast corner, shift mode, fill grounded 1   worst slack max 5.2378   worst slack min 0.1032
   Fill timing: slow corner, func mode, fill grounded 0    worst slack max 0.3292   worst slack min 0.2559
   Fill timing: slow corner, func mode, fill grounded 1    worst slack max 0.2116   worst slack min 0.3013
   Fill timing: slow corner, shift mode, fill grounded 0   worst slack max 2.6558   worst slack min 0.2560
   Fill timing: slow corner, shift mode, fill grounded 1   worst slack max 2.3332   worst slack min 0.3013
   signal capacitance slow_0 402.6 pF over 55796 nets; slow_1 458.7 pF over 55796 nets

With 0.1.4, the grounded bound keeps every figure non-negative: the worst
setup path keeps +0.0226 ns in A0 and +0.0230 ns in A1. With 0.1.3, both
layouts keep at least +0.21 ns of setup and +0.073 ns of hold.

``make checks``
---------------

.. code-block:: text

   scan-shift: 7071 of 7071 scan flops on the chains
   scan-shift: PASS
   latency-equal: PASS, 290 symbols in both revisions
     ok    clk skew 0.385 ns, limit 0.450 ns
     ok    axi_clk skew 0.022 ns, limit 0.050 ns
     ok    clk tree minus axi_clk tree -0.035 ns, limit 0.150 ns
     ok    156 spare groups, 26042 um2, 2.73% of the cell area, target 2% to 3%
     ok    0 of 6915 functional flops beyond 80 um of a spare group, farthest 77.9 um (u_regs.write_data\[13\]$_DFF_PN0_)
   targets: PASS, 8 results
   clock-slew: func mode, slow corner, clk rise: 10767 pins, worst 0.163 ns at u_eq.g_feedforward[3].u_lane.g_tap[5].u_gate.u_gate/CLK, limit 0.300 ns
   clock-slew: PASS
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   own checks: PASS
   scan-shift: FAIL, no chain report at build/checks/no_scan_chains.txt
     FAIL  clk skew 0.685 ns, limit 0.450 ns
   clock-slew: func mode, slow corner: 21871 pins over their limit
   latency-equal: A0 and A1 differ: 290 against 291 symbols
   layer-compare: FAIL, 4 base layers differ: Activ.drawing (1/0), GatPoly.drawing (5/0), Cont.drawing (6/0), pSD.drawing (14/0)
   fill-density: FAIL M2Fil.h on Metal2: 13 windows of 800 x 800 um, worst 19.0%
   own checks on bad inputs: PASS

The read-back of both packages, in the same run:

.. code-block:: text

   handoff-readback: PASS slow, abstract, timing model, netlist, parasitics, constraints, spare map and scan chains of /work/rel13b/build/handoff agree
   handoff-readback: PASS slow, abstract, timing model, netlist, parasitics, constraints, spare map and scan chains of /work/rel13b/build/handoff/a1 agree
   handoff-readback: FAIL slow, 2 misses in /work/rel13b/build/checks/handoff/readback_case

(and the same at typ and fast), with its bad input rejected.

Release bars
------------

Both configurations were run with ``--release`` on the same build, each
with its own output folder (runs release-a0-1.3 and release-a1-1.3), A0's
on 4 threads beside the run's A1 steps and A1's after the run had ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

The release bars gave the same verdicts as the ordinary runs, without the
kit's extra DRC rules, which a release of over 10,000 cells leaves out.
A1's release run took 8 threads (``-j 8``).
