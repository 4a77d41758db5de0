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
same A0 layout (runs/trellis_a53.rst, Revision A1). A1 is not signed off in
this release; its package, the A0/A1 layer comparison, the read-back of A1's
package and ``make checks`` (which judges both revisions) did not run on
this build. ``signoff run --release`` was not run.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - release 1.3 (A0)
   * - setup slack, ns
     - +0.0221
     - +0.0376
   * - hold slack, ns
     - +0.0873
     - +0.0632
   * - clock power, mW
     - 13.20
     - 13.01
   * - total power, mW
     - 61.17
     - 60.90
   * - cell area, um2
     - 950,769
     - 955,135
   * - utilization
     - 52.9%
     - 53.1%
   * - IR drop (VDD)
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

Window of axi_clk
-----------------

``make clock-window`` on the same build's A0 package:

.. code-block:: text

   clock-window: slow axi_clk may reach its pin from -0.619 ns to +0.603 ns against clk
   clock-window: typ axi_clk may reach its pin from -0.353 ns to +0.361 ns against clk
   clock-window: fast axi_clk may reach its pin from -0.205 ns to +0.204 ns against clk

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
