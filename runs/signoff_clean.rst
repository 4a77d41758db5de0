Full sign-off from a clean checkout
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
b8c5dc6 with an empty build folder, on 8 threads. It rebuilt revision A0 from
synthesis to GDS, the routed-block ECO and the hand-off views, and ran
``signoff run signoff/vauxite.toml`` with every group in both modes. The
final netlist came out identical to the one of run eco4 in the working
checkout (same file hash), so the flow repeats exactly at a fixed thread
count.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to placement
     - 4 min 30 s
   * - clock tree, global route
     - 10 min 30 s
   * - detailed route, fill, GDS
     - 28 min
   * - ECO (430 cells, 860 nets), GDS
     - 13 min
   * - hand-off views
     - 3 min
   * - ``signoff run``, all groups (DRC alone 35 min, in parallel)
     - 35 min

Result
------

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, bench, grid, crossings, equiv,
         parasitics, electrical, slack, corners, macros, coverage, exceptions, clocks, sdc,
         constrained, routing, gatesim, rtl, mutants, lvs, power, ir, drc, goals
   N/A   frozen, rebuilt, levels, faults
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row vauxite:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vauxite (not signed off): 29 passed; failed: record

Every check of the design passed. The one failure is the pending list's: the
row that stood for the missing record no longer had anything to cover, once
the run wrote ``runs/signoff.csv``. That file is committed with the run's 15
figures and the row is removed, so the next full run compares against it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, slow)
     - +0.0499 ns, ``u_eq.g_feedforward[2].u_lane.tap_value[6]`` to ``segment[101]``
   * - hold slack, worst (func, fast)
     - +0.0627 ns, ``u_decoder.ring_read_address[1]`` to ``u_soft_input_1`` SRAM
   * - hold slack at the slow corner
     - +0.301 ns
   * - power, workload activity
     - 79.3 mW (clock 33.0 mW, macros 1.9 mW)
   * - static IR drop
     - 1.47 mV, 0.12%
   * - DRC, LVS
     - 0 violations (extra rules on), LVS match
   * - bench
     - 13,000 cycles per 1,000 symbols, latency 290 symbols

DRC noted that density was not checked: the block has no metal fill, and the
configuration leaves the kit's density rules off. The kit's SRAMs are black
boxes to DRC and LVS.

Revision A1
-----------

The same ``make signoff`` then built revision A1 on the fresh A0 database
(A1 synthesis, ``eco/a1_eco.tcl`` with 71 spare cells and 170 rerouted nets,
hand-off views) and ran ``signoff run signoff/vauxite_a1.toml --record``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

A1's worst setup slack is +0.047 ns and its worst hold slack +0.063 ns. Its
figures equal those of run a1-main in the working checkout, which was routed
on 6 threads.

Own checks
----------

``make checks`` at the end of the run passed every check on the final
layouts (scan shift, four-state reset, targets, latency equal at 290 symbols,
clock slew, layer comparison with 9 metal and via layers differing and no
base layer). Of the bad-input tests, the clock slew one failed to run: the
check read the modes from ``signoff/vauxite.toml``, which had just been split
into an included common file. The check now follows the includes (commit
3984f78), and ``make checks`` was run again in the same clone after that fix.

Revision A0 again, with the record
----------------------------------

With ``runs/signoff.csv`` committed and the stale row removed,
``signoff run signoff/vauxite.toml`` ran once more (run a0-pass, 8 cores) on
the working checkout's A0 layout, whose final netlist is byte-identical to the
clean run's:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults

This PASS comes from a run of its own, not from the single ``make signoff``
of the clean checkout.
