Clock tree of release 1.2
=========================

Releases 1.0 and 1.1 used the tree builder's stock choice. With no buffer
list in ``flow/config.mk`` it took ``sg13g2_buf_16`` for every buffer:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16

That gave 1,992 ``sg13g2_buf_16`` in the clock network, about 3.7 sinks per
buffer, 94,942 um2 of clock buffers and inverters, and 33.0 mW of the
release's 79.3 mW (sign-off's power check, run release-1.1). At the typical
corner a ``sg13g2_buf_16`` takes 0.142 pJ a cycle of internal energy, so the
1,006 buffers on the free-running part of ``clk`` alone came to about
30 mW (``make clock-report`` of the release 1.1 database, below).

Release 1.2 plans the tree in the specification (Clocking, Clock tree) and
builds it with the flow's settings and four hooks:

- ``flow/config.mk``: ``CTS_ARGS`` with ``sg13g2_buf_4`` leaves of at most 8
  sinks within 120 um, ``sg13g2_buf_8`` as root, branch and trunk buffer, a
  trunk buffer every 200 um.
- ``flow/clock_root.tcl``: an ``sg13g2_buf_16`` at the ``clk`` pin drives the
  trunk, found from the constraints' clock source.
- ``flow/macro_clocks.tcl``: the SRAM clock pins get a leaf buffer of their
  own where the leaf of their interface registers is full.
- ``flow/clock_split.tcl``: drivers over 8 pins are split, each group under
  a buffer sized for its load.
- ``flow/clock_gate_balance.tcl``: each gated branch is moved towards the
  mean arrival of the free registers.
- ``flow/clock_balance_trim.tcl``: the ``axi_clk`` delay chain is trimmed
  after legalization.

The plan was reviewed before it was built into the flow. The review's six
findings, their fixes and the runs that cover them are rows 17 to 22 of the
design review.

Trials at the tree stage
------------------------

Each trial built the tree from the placed database of release 1.1 (whose
placement the release 1.2 flow keeps), ran the flow's post-tree hooks
without timing repair, and was measured on placement parasitics with an
earlier form of ``scripts/clock_report.tcl``: clock power at the typical
corner with the gated branches at 7.6% of the clock rate, the spread of
``clk`` register arrivals at the slow corner, the area of the tree's
buffers and inverters, and the worst slew at any clock pin at the slow
corner. The trials were scratch runs at 4 threads and are not kept. Only
the arguments that differ from the first row are given.

.. list-table::
   :header-rows: 1

   * - trial
     - tree builder arguments and hooks
     - clock power, mW
     - skew, ns
     - tree area, um2
     - worst slew, ns
   * - base
     - release 1.1: ``-sink_clustering_size 8 -distance_between_buffers 100``, no buffer list
     - 33.24
     - not read
     - 94,942
     - 0.310
   * - sb4
     - ``-sink_clustering_buffer sg13g2_buf_4``, diameter 60
     - 22.16
     - not read
     - 75,327
     - 0.290
   * - tb8
     - sb4 with ``-tree_buf sg13g2_buf_8``
     - 18.42
     - 0.316
     - 58,467
     - 0.290
   * - v4
     - tb8 with ``-buf_list`` of buf_4 and buf_8 only, 200 um, diameter 120, root driver at the pin
     - 15.51
     - 0.353
     - 58,304
     - 0.237
   * - v5
     - v4 with ``-root_buf sg13g2_buf_4``
     - 12.24
     - 0.669
     - 26,046
     - 0.237
   * - v6
     - v4 with ``-root_buf sg13g2_buf_8``
     - 13.44
     - 0.449
     - 34,791
     - 0.237
   * - v8
     - v6 with ``-balance_levels``
     - 13.44
     - 0.449
     - 34,791
     - 0.237
   * - w5
     - v5 with the gated branch balance
     - 12.40
     - 0.540
     - 26,118
     - 0.237
   * - w6
     - v6 with the gated branch balance
     - 13.73
     - 0.347
     - 34,793
     - 0.237

Sixteen trials were run in all; the rows above are those that decided a
setting. A buffer list alone (trial bl248) changed nothing, since the tree
builder kept ``sg13g2_buf_16`` as root, sink and characterization buffer.
The root buffer is also the buffer of every gated branch, which is why v5's
``sg13g2_buf_4`` saved 1.2 mW but left the large branches 0.3 ns away from
the small ones. ``-balance_levels`` changed nothing. A distance of 150 um
between trunk buffers (v2) gave more buffers and 0.418 ns of skew, and
``sg13g2_buf_2`` leaves (v3) a slew of 0.398 ns at a gate's clock pin. w6 is
the tree of the plan.

Tree builder and hooks, release 1.2
-----------------------------------

From the clock tree stage of run release-1.2
(``build/flow/logs/ihp-sg13g2/vauxite/base/4_1_cts.log``):

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 120 -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 200 -buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8
   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_4
                       sg13g2_buf_8
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3247 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 439.
   Clock root: clk at clk, sg13g2_buf_16 at 655.2 16.3 um
   Macro clocks: u_decoder.u_soft_input_0.u_macro A_CLK B_CLK on a leaf buffer of their own under clknet_6_36__leaf_clk_regs, whose leaf clknet_leaf_378_clk_regs has 18 interface flops and is full
   Clock fanout: 32 buffers added to keep every clock driver at 8 pins or fewer
   Clock gate balance: 140 gates, 3247 free registers of clk at 2.142 ns
   Clock gate balance: 6 gates moved up, 52 delay buffers, free registers at 2.142 ns, worst branch +0.088 ns
   Clock balance: clk 2.044 ns, axi_clk 2.098 ns, 13 buffers at the axi_clk root
   Clock balance: axi_clk minus clk +0.111 ns after legalization, 13 chain buffers
   Clock balance: axi_clk minus clk -0.015 ns after the trim

All six SRAMs got a leaf buffer of their own, since every leaf of their
interface registers was full. The 439 leaves hold 7.4 sinks on average.

Three faults were found on the way, two on the first working build of the
plan (commit 19112d2 with the review's fixes) and one in the first release
run, and were mended before the release:

- The ``axi_clk`` delay chain was balanced before timing repair. Detailed
  placement then spread its 13 buffers from the pin, which made every stage
  longer, and the extracted trees ended 0.133 ns apart at the slow corner,
  close to the 150 ps limit. The trim after legalization
  (``flow/clock_balance_trim.tcl``) takes a buffer out, or puts one in,
  while the mean arrivals are more than half a stage apart; the release's
  trees are 0.048 ns apart (below).
- Metal5 kept the release 1.0 fill rules and fell to 34.4%, below the kit's
  35% (rule M5.j), because the new routed block has 738 nets below 0.3 ns of
  setup slack (346 in release 1.1) and the 3.0 um fill corridor of those
  nets takes Metal5 area. Metal5 now fills as Metal4 (``flow/fill.json``,
  reason ``Metal5``): 47.7% on that build, 47.5% in the release.
- A1's saturation flag sat beside the clear strobe at the end of a long
  relay from the pulses' OR tree. Its spare flop is clocked 0.185 ns before
  the lane register that launches the longest pulse, and the path read
  -0.132 ns at the slow corner in the first release run (commit eb2798b).
  The flag now sits at the tree's end (runs/a1_eco.rst, section Release
  1.2).

Global route
------------

The first working build (commit 19112d2 with the review's fixes, 8 threads)
took the tree through global routing with no overflow on any layer. The
flow's repair at global route ended at -0.400 ns (TNS -3.4 ns) on
``u_eq.g_feedback[5].u_lane.product[22]``, against -0.314 ns (TNS -2.3 ns)
on a register of the same lane's product in release 1.1. Global-route
estimates read about 0.4 ns worse than extraction on this block, and the
routed, extracted block of that build had +0.048 ns at the slow corner after
the ECO, so it was routed in full.

Plan against result
-------------------

Figures of run release-1.2 (A0). The clock report is ``make clock-report``
(``scripts/clock_report.tcl``) on the final database with sign-off's
extracted parasitics of the corner; the targets are ``make checks``
(targets, clock-slew).

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - result
     - source
   * - leaves
     - about 480 ``sg13g2_buf_4``, at most 8 sinks
     - 439 leaves of ``clk_regs``, 551 free-running ``sg13g2_buf_4`` in all
       (leaves, gate delays, ``axi_clk`` chain, SRAM leaves, splits)
     - tree builder log, clock report
   * - trunk and branch buffers
     - about 250 ``sg13g2_buf_8``
     - 252 free-running ``sg13g2_buf_8``
     - clock report
   * - gated branches
     - ``sg13g2_buf_8`` behind each gate
     - 931 ``sg13g2_buf_8`` and 3 ``sg13g2_buf_4`` behind gates
     - clock report
   * - clock capacitance, free-running part, typical
     - about 32 pF
     - 34.4 pF (pins 18.0, wire 16.3)
     - clock report, typ
   * - clock power
     - at most 20 mW, about 14 mW expected
     - 13.36 mW (A1 13.37 mW)
     - sign-off power, workload activity
   * - worst clock-path slew
     - at most 0.30 ns at every pin, both corners and modes
     - 0.217 ns (``clk`` at the slow corner, at a clock gate's clock pin), ``axi_clk`` 0.109 ns
     - ``make checks`` (clock-slew)
   * - skew within ``clk``
     - at most 0.45 ns
     - 0.358 ns
     - ``make checks`` (targets)
   * - skew within ``axi_clk``
     - at most 0.05 ns
     - 0.015 ns
     - ``make checks`` (targets)
   * - ``clk`` against ``axi_clk``
     - within 0.15 ns
     - +0.002 ns (``clk`` 1.997 ns, ``axi_clk`` 1.995 ns)
     - ``make checks`` (targets)
   * - buffer and inverter area
     - about 35,000 um2
     - 36,941 um2
     - clock report
   * - utilization
     - about 52%
     - 51.9%
     - sign-off placement

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - source
   * - ``sg13g2_buf_16`` in the clock network
     - 1,992 (1,006 free-running, 986 gated)
     - 1 (the root driver)
     - clock report
   * - ``sg13g2_buf_8``
     - 71
     - 1,183 (252 free-running, 931 gated)
     - clock report
   * - ``sg13g2_buf_4``
     - 13
     - 554 (551 free-running, 3 gated)
     - clock report
   * - inverters carrying a clock
     - 347
     - 137
     - clock report
   * - clock buffers and inverters
     - 94,942 um2
     - 36,941 um2
     - clock report
   * - clock net capacitance, typical
     - 100.9 pF (free-running 51.8, gated 49.1)
     - 74.8 pF (free-running 34.4, gated 40.4)
     - clock report, typ
   * - clock power
     - 33.0 mW
     - 13.36 mW
     - sign-off
   * - total power
     - 79.3 mW
     - 59.40 mW
     - sign-off
   * - ``clk`` insertion delay, slow corner (mean of the registers)
     - 2.200 ns
     - 2.175 ns
     - clock report, slow
   * - ``axi_clk`` insertion delay, slow corner
     - 2.249 ns
     - 2.127 ns
     - clock report, slow
   * - skew within ``clk``, slow corner
     - 0.336 ns
     - 0.389 ns
     - clock report, slow
   * - skew within ``axi_clk``, slow corner
     - 0.025 ns
     - 0.018 ns
     - clock report, slow
   * - worst slew at a clock pin, slow corner
     - 0.289 ns (the ``clk`` port's net)
     - 0.237 ns (a clock gate's clock pin)
     - clock report, slow
   * - cell area
     - 985,818 um2
     - 925,498 um2
     - sign-off placement
   * - utilization
     - 54.3%
     - 51.9%
     - sign-off placement
   * - worst setup slack, slow corner
     - +0.050 ns
     - +0.011 ns
     - sign-off slack
   * - worst hold slack
     - +0.063 ns
     - +0.077 ns
     - sign-off slack

The clock report reads the release 1.1 database of run release-1.1 with that
run's extracted parasitics, so both columns come from the same script. Its
clock power (13.60 mW at the typical corner for release 1.2, 33.30 mW for
release 1.1) takes the free-running network at the clock rate and the gated
branches at 7.6% of it; sign-off's figure comes from the workload's own
activity.

Not checked
-----------

- The clock report counts as clock cells those whose output carries a clock
  in the functional constraints. Its power and capacitance are estimates for
  comparison, not sign-off figures.
- The earlier tap for the SRAM clocks that the review suggested (design
  review, row 20) was not tried.
- The trials ran on release 1.1's placement at 4 threads with placement
  parasitics and were not kept; only their figures above remain.
- The tree's figures at the fast corner were read only by the clock slew
  check and sign-off's timing, not by the clock report.
