Placement at 64 feedback taps
=============================

The first placement of the full design ran with ``make place`` (synthesis,
floorplan, power grid, global placement, spare groups, scan stitching,
detailed placement, then ``flow/place_checks.tcl``). The core is 2030.40 x
1270.08 um, sized by ``flow/core_size.tcl`` from the synthesized area grown by
18% for the clock tree and repair and by 2.7% for spare groups. The placed
utilization was 49.5%, and the clock tree and repair later raised it to
53.5%.

The slow corner (1.08 V, 125 C, 5% derates, 0.21 ns setup uncertainty, ideal
clocks) gave a worst slack of -0.311 ns and a total of -1.035 ns, inside the
-0.36 ns (5% of the period) allowed before routing. The worst endpoints, from
``3_6_place_checks.log``:

.. code-block:: text

   u_eq.g_feedforward[2].u_lane.update_product[21]/D      6.44    6.75   -0.31 (VIOLATED)
   u_eq.g_feedforward[2].u_lane.update_product[20]/D      6.47    6.57   -0.10 (VIOLATED)
   u_eq.coef_snapshot[19]/D                               6.54    6.60   -0.07 (VIOLATED)
   u_eq.g_feedforward[2].u_lane.g_tap[1].value[2]/D       6.58    6.61   -0.03 (VIOLATED)
   u_eq.g_feedforward[2].u_lane.g_tap[9].value[2]/D       6.58    6.61   -0.03 (VIOLATED)

The first is the LMS update product of a feed-forward lane (error times
sample), the second group the coefficient snapshot for COEF_DATA, whose index
comes from a register on ``axi_clk`` through about 14 logic levels. Both are
repaired after the clock tree (see the run table). The ``axi_clk`` group had
1.73 ns of slack, and the reset paths 1.84 ns.

Spare groups: 157, every functional flop within 77.7 um of one, 3.01% of the
placed cell area (2.69% after the tree and repair). Each group needs three tie
cells, not one, because its 19 tied inputs exceed the kit's fanout limit of 8,
so a group is 166.9 um2 instead of the planned 152.

Not checked at this stage: hold, routed timing and the clock-tree balance.
