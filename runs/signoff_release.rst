Release 1.0 sign-off
====================

Run release-1.0 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit adf1400 with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis through the routed-block ECO and the metal fill to
GDS, wrote A0's hand-off package, ran ``signoff run signoff/vauxite.toml``,
built revision A1 from A0's final database with its refill and hand-off
package, ran ``signoff run signoff/vauxite_a1.toml``, read both packages back
and ran ``make checks``. The whole run took 2 h 31 min and exited with 0.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to placement
     - 4 min
   * - clock tree, global route
     - 9 min
   * - detailed route, GDS
     - 23 min
   * - ECO, metal fill, density deck, GDS
     - 10 min
   * - A0 hand-off views
     - 10 min
   * - ``signoff run`` of A0 (DRC with the extra rules 34 min, in parallel)
     - 35 min
   * - A1 ECO, refill, hand-off views
     - 15 min
   * - ``signoff run`` of A1
     - 33 min
   * - read-back of both packages, ``make checks``
     - 12 min

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2066 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       9 of 9 items passed, 249 s
   PASS  drc          3 of 3 items passed, 1982 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``--record`` run writes ``runs/signoff.csv`` and so can't compare with it.
The file it wrote is byte-identical to the committed one (from the clean run
of commit b8c5dc6, whose layout had no fill), so the fill and the rebuild
moved no figure.

Both configurations were then run with ``--release`` on the same build, each
with its own output folder (runs release-a0 on 5 cores and release-a1 on 9
cores):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1150 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

The release bars gave the same verdict as the ordinary run. The two
differences are that the record check compares the figures against
``runs/signoff.csv`` (17 of 17 within 2%) and that DRC leaves out the kit's
extra rules, which the ``--record`` run of the same layouts had passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup slack, func, slow corner
     - +0.0499 ns
     - +0.0470 ns
   * - worst setup path
     - ``u_eq.g_feedforward[2].u_lane.tap_value[6]`` to ``segment[101]``/SCD
     - the same
   * - hold slack, func, fast corner
     - +0.0627 ns
     - +0.0627 ns
   * - worst hold path
     - ``u_decoder.ring_read_address[1]`` to ``u_soft_input_1`` B_ADDR[1]
     - the same
   * - output setup, output hold
     - +3.171 ns, +0.173 ns
     - +3.171 ns, +0.172 ns
   * - power (workload activity)
     - 79.31 mW
     - 79.32 mW
   * - cell area, die area
     - 985,818 um2, 2,636,944 um2
     - the same
   * - synthesized cells
     - 88,453
     - 89,090
   * - bench, latency
     - 13,000 cycles per 1,000 symbols, 290 symbols
     - the same

Own checks and hand-off read-back
---------------------------------

.. code-block:: text

   handoff-readback: PASS, corners slow typ fast of build/handoff
   handoff-readback: PASS, corners slow typ fast of build/handoff/a1
   scan-shift: all 8 chains shift
   x-after-reset: PASS
   targets: PASS, 6 results
   latency-equal: PASS, 290 symbols in both revisions
   clock-slew: not required: no clock-path slew limit in the SDC
   layer-compare: PASS, 40 layers, 13 metal, via or fill layers differ, no base layer differs
   own checks: PASS
   own checks on bad inputs: PASS

The targets check read utilization 54.3%, aspect 1.600, 155 spare groups at
2.62% of the cell area with the farthest flop 77.3 um from a group, and clock
trees of 2.027 ns (``clk``) and 2.112 ns (``axi_clk``), 85 ps apart. The fill
stage's density deck gave the same densities as run fill10 (Metal1 36.48%,
Metal2 24.46%, Metal3 26.49%, Metal4 32.63%, Metal5 36.20%, TopMetal1
41.27%).

Not checked
-----------

- The kit's density rules (off at block level, see the integration notes).
- The fill's coupling, which sign-off's extraction leaves out. Its bound is in
  the run record of the metal fill.
- The GDS files and the layer comparison report of the hand-off packages are
  not read back.
- The scan shift check of ``make checks`` read the chain report from the
  ECO's reports folder, where none is written, so it did not compare the
  netlist's chains with the flow's report and said nothing about it. The
  comparison was then run by hand on this build with the placement's report
  (run scan-order) and passed for both revisions:

  .. code-block:: text

     scan-shift: 7070 of 7070 scan flops on the chains
     scan-shift: build/flow/reports/ihp-sg13g2/vauxite/base/scan_chains.txt agrees with the netlist
     scan-shift: PASS
