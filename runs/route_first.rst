First route to fill
===================

The placed database of the RTL before the aligner and register file changes
was taken through the clock tree, global and detailed routing and fill with
the flow's hooks, to learn run times and routability before the RTL settled.

Clock tree
----------

The tree builder put the 140 clock gates on a tree of their own (path depth
9) and the 3,596 register sinks on another (depth 13 to 14), all with
sg13g2_buf_16. The SRAM clock pins were taken off the net before the tree and
joined to register leaves afterwards. The ``axi_clk`` tree came out 1.8 ns
shorter than the core tree, so 15 buffers went in at its root.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 3596
   [INFO CTS-0102]  Path depth 13 - 14
   [INFO RSZ-0032] Inserted 506 hold buffers.
   worst slack max -0.209

Routing
-------

Global routing had no overflow with 0.65, 0.5 and 0.15 taken off Metal2,
Metal3 and the upper layers. Metal4 and Metal5 carried 10% and 6% of their
capacity. Antenna repair with a ratio margin of 30 inserted 93 diodes at
global route and 9 more after detailed routing. Detailed routing ended with
no violation after 17 minutes on 8 threads.

.. code-block:: text

   Total          1633460        340844           20.87%             0 /  0 /  0
   [INFO GRT-0015] Inserted 82 diodes.
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow setup TNS (ns)
     - parasitics
   * - placement
     - -0.311
     - -1.035
     - placement estimate
   * - clock tree and repair
     - -0.209
     - -0.355
     - placement estimate
   * - global route and repair
     - -0.493
     - -1.1
     - global route estimate

Both remaining setup paths ran from ``lane_error`` to ``update_product`` in
feed-forward lane 2, a 20-bit product in one cycle. The last gate drove a
0.040 pF wire to a flop that placement had put between the logic and its
own loads.

What it decided
---------------

Routing converges at this size with the layer adjustments above, so no
setting of the routing stages was changed afterwards. On the extracted
layout the clock trees were 324 ps apart, which led to the clock wire
estimate in the clock balance record. Timing of this run was not extracted
in full, because the RTL changed while it routed.
