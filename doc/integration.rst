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
netlist, SPEF for each corner, the SDC files and the spare-cell map of
revision A0 into ``build/handoff/``. ``make handoff-a1`` writes the same views
of revision A1 into ``build/handoff/a1/``.

Spare cells
-----------

Spare cells are placed in groups across the core, so that every functional
flop has a group within 80 um for a metal-only change. Group ``spare_G``
contains the ten cells ``spare_G_0`` to ``spare_G_9`` and three sg13g2_tielo
cells (``spare_G_tie_0`` to ``spare_G_tie_2``). Every data input of a spare
cell is held low by one of the nets ``spare_G_low_0`` to ``spare_G_low_2``.
The spare flop is clocked and reset like its nearest functional flop and sits
in a scan chain, so its ``CLK``, ``RESET_B``, ``SCD`` and ``SCE`` pins are
always connected.

.. list-table::
   :header-rows: 1

   * - index
     - cell
   * - 0
     - sg13g2_sdfrbpq_1
   * - 1, 2
     - sg13g2_nand2_1
   * - 3, 4
     - sg13g2_nor2_1
   * - 5, 6
     - sg13g2_inv_1
   * - 7
     - sg13g2_mux2_1
   * - 8
     - sg13g2_a21oi_1
   * - 9
     - sg13g2_xor2_1

The spare-cell map (``vauxite_spares.csv``, written by
``scripts/spare_map.tcl``) has one row for each spare cell, in group order.
Its first line is a comment that names its generator and database, and the
second holds the column names. Tie cells are not listed. For another routed
database, run ``make spare-map SPARE_ODB=FILE``.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``group``
     - group number, as in the instance name
   * - ``instance``
     - instance name
   * - ``master``
     - library cell
   * - ``x_um``, ``y_um``
     - centre of the cell in um, from the lower left corner of the die
   * - ``orientation``
     - placement orientation (``R0`` or ``MX``)
   * - ``state``
     - ``free`` or ``used``
   * - ``nets``
     - for a used cell, the net on each connected signal pin as ``PIN=net``,
       separated by spaces

A cell is free when every data input is on a tie-low net and its output drives
nothing. For the flop only ``D`` is judged, because its output also feeds the
scan path. Every spare cell is free in revision A0. In revision A1 the used
cells are the ones that the A1 change wired in.

Revision A1
-----------

Revision A1 is built from A0's final database by ``make a1-eco``. The RTL of
A1 is A0's with the patch ``eco/a1.patch`` applied to a copy in
``build/a1/rtl``, and ``make a1-synth`` synthesizes that copy for the
equivalence check. ``eco/a1_eco.tcl`` wires free spare cells into the hold
stage of the recursion (change 1) and into the STATUS flag and read data path
(change 2), and routes only the nets whose pins changed. No cell is added,
moved or resized, and the script stops if one is. A1 has its own sign-off
configuration with the same limits and a ``frozen`` table that holds every
layer below the signal metals to A0's. ``make layer-compare`` compares the two
GDS files layer by layer and passes only when they differ on metal, via and
metal-fill layers alone.
