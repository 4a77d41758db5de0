Revision A0 route, ECO and hand-off
===================================

The RTL with the new aligner and register file was taken from synthesis to
GDS (``a0_route``) with the clock wire estimate and the leaf choice from the
clock balance record, then given one hold ECO on the routed block
(``a0_eco``). Both ran with ``NUM_CORES`` = 8.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - clock tree, balance, repair
     - 1 min 38 s
     - 13 root buffers on ``axi_clk``, 338 hold buffers
   * - global route, repair, antennas
     - 5 min 28 s
     - no overflow, 67 diodes
   * - detailed route
     - 18 min 55 s
     - 0 violations, 0 antenna violations
   * - final report and GDS
     - about 2 min
     -
   * - ECO (extraction, repair, route, report, GDS)
     - 14 min
     - 27 delay cells, 1 diode, 0 violations
   * - hand-off views
     - 3 min 33 s
     - GDS, LEF, netlist, 2 SDC, 3 SPEF, 3 Liberty

Timing on estimates was pessimistic, as the closing notes warn. After the tree
the flow reported ``worst slack max -0.335`` (one endpoint,
``u_eq.coef_snapshot[1]``) and at global route ``-0.482`` with 29 endpoints
left by ``RSZ-0062``. The extracted layout met setup with 0.28 ns to spare at
the slow corner. Hold was the miss instead:

.. code-block:: text

   SUMMARY slow min worst -0.014 tns -0.014 violators 1  u_align.u_align_a.u_macro/A_ADDR[6]
   SUMMARY fast min worst -0.047 tns -0.116 violators 6  u_align.u_align_a.u_macro/A_ADDR[6]

Cause and fix
-------------

The flow repairs hold on estimated wires. The misses sat on the address pins
of ``u_align_a``, whose hold time is long, and were 14 to 47 ps. The ECO
(``make eco``, a flow variant of its own) extracts the routed block in a
separate session, since extraction drops the router's patches and the next
``detailed_route`` then stops on ``DRT-1010`` (seen in the first try). It
then repairs hold against that SPEF, places only the new cells, strips the
wires of the nets at those cells and routes again. ``repair_timing`` left
``spare_004_0/SCD`` at 9 ps, short of the 50 ps margin (``RSZ-0064``), which
read as a 1 ps miss in shift mode at the fast corner with one corner loaded.
The ECO therefore puts one sg13g2_dlygate4sd1_1 ahead of each such pin. One
hold cell on ``fe_a_sample[7]`` lengthened the port's Metal2 wire to a
cumulative antenna ratio of 212 on Metal3 against 200, so the ECO also
repairs antennas and routes once more.

.. list-table::
   :header-rows: 1

   * - figure
     - ``a0_route``
     - ``a0_eco``
   * - setup WNS, func, slow (ns)
     - 0.281
     - 0.278
   * - setup WNS, func, fast (ns)
     - 1.338
     - 3.397
   * - hold WNS, func, slow (ns)
     - -0.014
     - 0.104
   * - hold WNS, func, fast (ns)
     - -0.047
     - 0.010
   * - hold WNS, shift, fast (ns)
     - not run
     - 0.010
   * - mean arrival clk / axi_clk, slow (ns)
     - 2.030 / 2.116
     - 2.031 / 2.117
   * - mean arrival clk / axi_clk, fast (ns)
     - 0.907 / 0.891
     - 0.932 / 0.906
   * - clk register arrivals, slow (ns)
     - 1.854 to 2.193
     - 1.854 to 2.193
   * - router violations
     - 0
     - 0
   * - cells (fill aside) / cell area (um2)
     - 54,989 / 975,766
     - 55,017 / 976,211
   * - utilization
     - 53.9%
     - 53.9%

The ``a0_route`` column loads both corners in one session with the flow's
SDC, which is why its fast setup figure differs. The ``a0_eco`` column has
one corner and one mode a session with the mode's own SDC, except the cell
figures. After the tree and repair, before routing, the cells took
966,816 um2 (53.5%). About 1,930 of the cells are clock buffers, all
sg13g2_buf_16, which the tree builder chose alone.

Unchecked
---------

No ``signoff run`` was made on this layout here. The figures above come from
OpenROAD sessions that follow sign-off's extraction (LEF via resistance, the
kit's rules), not from sign-off itself. DRC and LVS decks, IR drop, clock slew
and the stricter antenna deck were not run. Fast-corner hold has 10 ps left
at the two-port SRAM inputs.
