Vauxite-TEQ integration notes
=============================

These notes are for you when you place Vauxite-TEQ in the demodulator chip.
The ports and registers are described in the interface description, and the
function in the specification.

Clocks and resets
-----------------

Drive ``clk`` at 139.91 MHz, locked to 13 times the symbol rate. Drive
``axi_clk`` from a divider by 2 of the same clock, so that it rises with every
second ``clk`` edge. The block times every path between the two clocks in one
core period and balances its two trees to within 150 ps at the slow corner.
The chip's clock trees must therefore reach the two ports with the same phase
relation as the block's constraints assume (``axi_clk`` generated from
``clk`` at its own port). No synchronizer sits between the two domains.

``rst_n`` and ``axi_rst_n`` can be asserted at any time. Each passes a
two-flop synchronizer in its own domain, and both clocks must run while a
reset is asserted. The minimum lengths are in the interface description.

In scan shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks come from
the tester at 20 ns, the resets act directly on the flops and every clock
gate is open. Chains 0 to 6 shift on ``clk``, chain 7 on ``axi_clk``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``fe_*``
     - ``clk``
     - 2.9 ns
     -
   * - ``be_*``
     - ``clk``
     -
     - 2.9 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.2 ns
     - 7.2 ns
   * - ``scan_*``, shift mode
     - ``clk``, ``axi_clk`` (chain 7)
     - 5.0 ns
     - 5.0 ns

The budgets count from the mean clock arrival at the block's registers. Every
port is modelled with an sg13g2_buf_4 driver and a 20 fF load.

Power
-----

The block's supply pins are its TopMetal1 straps for VDD and VSS, which run
vertically across the core. TopMetal2 belongs to the chip and is never drawn
in the block. The block's static drop was computed with feed points at the
crossings of these straps with chip TopMetal2 straps assumed horizontal at a
150 um pitch. If your TopMetal2 grid is sparser, the drop inside the block
rises, and the 3% limit of the specification is shared between the chip grid
and the block.

Pins
----

The front end pins are on the west edge, the back end pins on the east edge,
the AXI4-Lite pins and ``axi_clk``, ``axi_rst_n`` in the gap between the north
macros, and ``clk``, ``rst_n`` and the test pins in the gap between the south
macros. Signal pins use Metal2 to Metal5.

Hand-off views
--------------

``make handoff`` writes the GDS, a LEF abstract, Liberty views for the slow,
typical and fast corners (each written in its own session), the final
netlist, SPEF for each corner and the SDC files into ``build/handoff/``. The
spare-cell map lists every spare group with its cells and place.
