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
At that corner both trees reach the registers about 2.00 ns after the pins
(``clk`` 2.011 ns, ``axi_clk`` 1.989 ns in release 1.5), and the constraints
limit the slew on every clock path to 0.30 ns, the pins included.

The constraints take each ``axi_clk`` edge to reach its pin together with the
``clk`` edge that it comes from. No synchronizer sits between the two domains,
so the chip must deliver ``axi_clk`` within this window around that edge (a
negative figure is an earlier ``axi_clk`` edge). It comes from the worst setup
and hold slack of the paths between the two clocks at each corner, with the
constraints' uncertainty and derates, in a flat timing run of each
revision's release 1.5 package (netlist, SPEF and functional constraints,
``make clock-window``). Revision A1 adds paths between the clocks (a STATUS
read's clear strobe into the saturation flag, the flag into bit 3 of the
read data); the window is bound by the same paths in both revisions:

.. list-table::
   :header-rows: 1

   * - corner
     - A0
     - A1
     - both revisions
     - bound by
   * - slow
     - -0.620 to +0.603 ns
     - -0.619 to +0.605 ns
     - -0.619 to +0.603 ns
     - hold of ``axi_clk`` to ``clk`` at ``u_align.skew_in_use[3]`` (early),
       hold of ``clk`` to ``axi_clk`` at ``u_regs.s_axi_rdata[23]`` (late)
   * - typical
     - -0.354 to +0.361 ns
     - -0.353 to +0.362 ns
     - -0.353 to +0.361 ns
     - the same
   * - fast
     - -0.206 to +0.204 ns
     - -0.206 to +0.204 ns
     - -0.206 to +0.204 ns
     - the same

Over all three corners and both revisions that is -0.206 to +0.204 ns. The
Liberty views of the package hold only the ports' arcs, so a chip timed with
them never checks the paths between the two clocks; only a flat timing run
with the block's netlist and SPEF does.

``rst_n`` and ``axi_rst_n`` can be asserted at any time. Each passes a
two-flop synchronizer in its own domain, and both clocks must run while a
reset is asserted. Hold ``rst_n`` low for at least 4 ``clk`` cycles and
``axi_rst_n`` for at least 3 ``axi_clk`` cycles. The interface description
gives what each reset clears and when the ports accept traffic again.

In scan shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks come from
the tester at 20 ns, the resets act directly on the flops and every clock
gate is open. Chains 0 to 6 shift on ``clk``, chain 7 on ``axi_clk``.

Scan chains
-----------

The block has 8 scan chains, one for each ``scan_in`` and ``scan_out`` bit.
They are stitched after placement. The ``clk`` flops are split into 7 strips
from west to east, one chain each, and the 125 ``axi_clk`` flops form chain
7 alone, so that no chain mixes the two clocks. Within a strip the order
follows placement, from the flop nearest ``scan_in`` to the flop nearest
``scan_out``. Spare flops are part of the chains. Every chain shifts
without inversion.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - first flop (after ``scan_in``)
     - last flop (before ``scan_out``)
   * - 0
     - ``clk``
     - 992
     - ``u_align.ram_data_a[0]``
     - ``u_align.fetched_a[18]``
   * - 1
     - ``clk``
     - 992
     - ``spare_002_0``
     - ``spare_010_0``
   * - 2
     - ``clk``
     - 992
     - ``u_core_reset.stage[0]``
     - ``spare_003_0``
   * - 3
     - ``clk``
     - 992
     - ``u_eq.tag_line[48]``
     - ``spare_012_0``
   * - 4
     - ``clk``
     - 992
     - ``u_decoder.symbol_decoder[3]``
     - ``u_decoder.output_count[7]``
   * - 5
     - ``clk``
     - 992
     - ``u_decoder.u_traceback.survivor_word[9]``
     - ``u_decoder.u_traceback.survivor_word[0]``
   * - 6
     - ``clk``
     - 993
     - ``spare_005_0``
     - ``u_decoder.latest_step[55]``
   * - 7
     - ``axi_clk``
     - 125
     - ``u_regs.setting_skew_value[2]``
     - ``u_regs.coef_index[0]``

The names are those of the final netlist, without the cell suffixes that
synthesis adds (for example ``$_DFF_PN0_``). The full order of every chain is
in ``vauxite_scan_chains.txt`` of each hand-off package (see Hand-off views),
a copy of the chain report that the flow writes at placement
(``build/flow/reports/ihp-sg13g2/vauxite/base/scan_chains.txt``). ``make
checks`` traces the chains in the final netlist of A0 and compares them with
that report, and fails when the report is missing (scan-shift). A1
keeps A0's chains, because its spare flops were already stitched. The
longest chain sets the shift length to 993 cycles.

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

Timing libraries and analysis
-----------------------------

The block was closed and signed off with the kit's standard-cell Liberty,
revision 0.1.4 (``libs.ref/sg13g2_stdcell/lib`` in the kit), at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with the
kit's SRAM views. The timing models and parasitics of the hand-off packages
come from the same files. If your flow still reads revision 0.1.3, the copy
that the flow platform ships, note that only release 1.4's A0 layout was
timed with it, and it kept positive slack. As extracted, revision 0.1.3 gave A0 setup
slack of +0.264 ns (func) and +2.266 ns (shift) at the slow corner, and hold
slack of at least +0.284 ns at the slow and +0.094 ns at the fast corner in
both modes
(``make fill-timing`` with ``STDCELL_LIB_DIR`` set to the platform's folder,
run release-1.4; runs/fill_timing_1_4). Release 1.5's layout was not timed
with revision 0.1.3.

Crosstalk delay and noise were not analysed, neither by the flow nor by
sign-off. Both time the coupling capacitance of the extraction as if it were
grounded. In sign-off's slow-corner extraction of the final A0 layout
(run release-1.5), coupling is 133.8 pF of the 399.3 pF of signal wire
capacitance (33.5%), as ``scripts/spef_coupling.py`` counts it.
Run your crosstalk analysis on the chip with
the block's parasitics; the block's setup margin at the slow corner is given
in the README of each release.

Power
-----

The block's supply pins are its TopMetal1 straps for VDD and VSS, which run
vertically across the core. TopMetal2 belongs to the chip and is never drawn
in the block. The block's static drop was computed with feed points at the
crossings of these straps with chip TopMetal2 straps assumed horizontal at a
150 um pitch. If your TopMetal2 grid is sparser, the drop inside the block
rises, and the 3% limit of the specification is shared between the chip grid
and the block.

Metal fill and density
----------------------

The block's GDS carries metal fill on Metal1 to Metal5 and TopMetal1
(datatype 22), drawn on the final routed database by the fill stage
(``flow/fill_nets.tcl``, ``flow/fill_keepout.py``, ``flow/metal_fill.tcl``)
with the settings in ``flow/fill.json``, whose ``reason`` entries give the
source of each figure. The fill is timing-aware:

- Metal1 to Metal5 fill at the kit's own spacing, 0.42 um from
  wires, pins, obstructions and other fill, with shapes from 5.0 um down to
  the kit's minimum width of 1.0 um (Metal4 and Metal5 keep 1.2 um between
  fill shapes; Metal1's shapes are 1.2 um high, or 1.0 um).
- The protected nets keep 1.0 um from fill on their own layer, and no fill
  lies over or under them on the next routing layer (their shapes, 0.42 um
  wider on each side, keep it out). The fill stage chooses them on the
  routed database before fill: every net whose worst setup slack at the slow
  corner, in func or in shift mode, is below 0.8 ns, and every clock net.
  The nets below 0.3 ns keep fill 3.0 um away on every layer from Metal1 to
  Metal5. The lists are ``fill_nets_func.txt`` and ``fill_nets_shift.txt``
  in ``build/flow/results/ihp-sg13g2/vauxite/eco/`` (``.../a1/`` for A1).
  A1 protects A0's nets and, by the same rule, the nets that its own timing
  before fill selects, among them those of its change.
- TopMetal1 keeps 4.0 um from every shape.

Fill covers the whole die up to 1.0 um from its edge (TopMetal1 3.0 um),
the 10 um margin around the core included, and keeps 1.0 um from every pin
on the pin's layer. The SRAMs' obstructions get no fill. You must not add fill inside the block's outline,
because its LEF obstructs those layers. TopMetal2 fill and all Activ and
GatPoly fill are yours to draw.

The fill stage runs the kit's density deck on the GDS and fails, naming the
rule and the layer, when a density rule on Metal1 to Metal5 or TopMetal1
breaks: the global rules (Mx.j and Mx.k, 35 to 60%; TM1.c and TM1.d, 25 to
70%) and the rules on every 800 x 800 um window (MxFil.h and MxFil.k, 25 to
75%). It reports the rules on TopMetal2, Activ and GatPoly without judging
them. ``make checks`` judges the deck's results of both revisions again
(fill-density). The kit's density rules stay off in the block's sign-off
configuration, because the sign-off command would judge the TopMetal2 and
base-layer rules too, which only the chip can meet.

The deck gave these global densities on the A0 GDS; A1's figures are in
the README, and the lowest 800 um window of each layer of release 1.1 in the
run record of the release 1.1 fill. Since release 1.4 the 10 um die margin is
filled and Metal1 fills at 0.42 um:

.. list-table::
   :header-rows: 1

   * - layer
     - kit's bounds
     - without fill
     - release 1.0 fill
     - release 1.1 fill
     - release 1.2 fill
     - release 1.5 fill
   * - Metal1
     - 35 to 60%
     - 26.4%
     - 36.5%
     - 36.4%
     - 35.8%
     - 38.62%
   * - Metal2
     - 35 to 60%
     - 12.3%
     - 24.5%
     - 36.0%
     - 35.4%
     - 35.86%
   * - Metal3
     - 35 to 60%
     - 15.5%
     - 26.5%
     - 38.4%
     - 37.8%
     - 38.88%
   * - Metal4
     - 35 to 60%
     - 10.0%
     - 32.6%
     - 37.9%
     - 36.6%
     - 36.50%
   * - Metal5
     - 35 to 60%
     - 5.3%
     - 36.2%
     - 35.3%
     - 47.5%
     - 47.58%
   * - TopMetal1
     - 25 to 70%
     - 5.8%
     - 41.3%
     - 41.3%
     - 41.3%
     - 42.43%
   * - Activ
     - 35 to 55%
     - 34.5%
     - 34.5%
     - 34.5%
     - 33.9%
     - 34.1%

Every global and window rule on Metal1 to Metal5 and TopMetal1 passes in
A0 and in A1 on the release 1.5 layout, so the chip's density plan needs no share from the block on
those layers. Metal2 passes by little (A0 35.86%, A1 35.78%, against 35%). Activ (34.1% in
release 1.5; AFil.g) and TopMetal2 (0%, TM2.c)
break the kit's rules in the block's GDS and are left to the chip: TopMetal2
fill over the block, and Activ and GatPoly fill, which the block does not
draw.

Fill couples to the wires. Neither sign-off's extraction nor the flow's
reads fill, so ``make fill-timing`` draws every fill shape as a grounded wire
and extracts again, which bounds the fill's effect from above. With the
release 1.5 fill so drawn, setup at the slow corner and hold at the slow and
fast corners stay non-negative in both modes in A0, whose worst setup path
keeps +0.0110 ns (release record of release 1.5). The floating fill itself was not extracted.

Pins
----

The front end pins are on the west edge, the back end pins on the east edge,
the AXI4-Lite pins and ``axi_clk``, ``axi_rst_n`` in the gap between the north
macros, and ``clk``, ``rst_n`` and the test pins in the gap between the south
macros. Signal pins use Metal2 to Metal5.

Antennas
--------

Every signal input of the six SRAM macros and every standard cell input that
an SRAM output drives has an antenna diode (``sg13g2_antennanp``) of its
own. The routed-block ECO (``flow/eco_repair.tcl``) adds them before its
slew repair, places each at the free site nearest its pin, and after its
hold repair moves each to the net that then reaches its pin. The diodes of
the macro inputs lie beyond the 10 um macro keep-out: 1,274 at macro inputs,
tied inputs included, and 134 at the gates that the macros drive. An SRAM
output whose loads lie more than 200 um (x plus y) from its pin drives an
``sg13g2_buf_4`` beside the pin, and that buffer's input is the gate with
the diode (25 outputs in release 1.5).

The flow's own antenna check does not see a macro's internal wires and
gates, and it counts a driver's diffusion once any layer joins it to the
net. The macros' LEF files give their own wires a ratio of up to 82.4 on an
input (``A_ADDR[7]`` of the dual-port macros), 41% of the limit. ``make
antenna`` therefore runs a copy of the kit's antenna deck on the GDS of both
revisions in which a layer's metal counts unless a diode or a driver is
joined by that layer or one below, and every gate is held to the ratio of
200 (Ant.b). A revision takes about 12 minutes on 4 threads, and ``make
antenna`` runs the two side by side. A metal-only change to a net at a macro
pin keeps that pin's diode, since the diodes are in A0's placement.

Hand-off views
--------------

``make handoff`` writes the package of revision A0 into ``build/handoff/``
from the final database of the hold ECO. ``make handoff-a1``
writes the package of revision A1 into ``build/handoff/a1/`` from A1's final
database. Both packages hold the files below. Run ``make handoff`` before
``make handoff-a1``, because A1's layer comparison reads A0's GDS from
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents and use
     - written by
   * - ``vauxite.gds``
     - layout of the block, for the chip's GDS merge, DRC and LVS
     - copy of the flow's final GDS
   * - ``vauxite.lef``
     - abstract for placement and routing at the top, with every layer
       that the block uses blocked over its whole area
     - ``flow/handoff_views.tcl``
   * - ``vauxite.v``
     - final netlist without the fill cells
     - ``flow/handoff_views.tcl``
   * - ``vauxite_func.sdc``, ``vauxite_shift.sdc``
     - constraints of the functional and scan shift modes, with the port
       budgets resolved against the built clock tree
     - ``flow/handoff_sdc.tcl``, one run for each mode
   * - ``vauxite_slow.spef``, ``vauxite_typ.spef``, ``vauxite_fast.spef``
     - extracted parasitics, with the coupling and ground capacitance
       scaled by 1.12, 1.0 and 0.88
     - ``flow/handoff_corner.tcl``, one run for each corner
   * - ``vauxite_slow.lib``, ``vauxite_typ.lib``, ``vauxite_fast.lib``
     - timing models of the block (library ``vauxite_CORNER``, cell
       ``vauxite``) from the functional constraints with propagated clocks,
       with ``VDD`` and ``VSS`` as supply pins, timed with the kit's
       standard-cell Liberty revision 0.1.4 at that corner
     - ``flow/handoff_corner.tcl``, one run for each corner
   * - ``vauxite_spares.csv``
     - spare-cell map (see Spare cells)
     - ``scripts/spare_map.tcl``
   * - ``vauxite_scan_chains.txt``
     - scan chains in shift order, from ``scan_in[N]`` to ``scan_out[N]``:
       a line ``chain N`` and then one flop instance a line, as in the
       netlist with escapes (see Scan chains)
     - copy of the flow's chain report (``flow/scan_chains.tcl``), the same in
       both revisions
   * - ``layer_compare.txt``
     - A1 only. Comparison of A0's and A1's GDS by layer
     - ``make layer-compare``, called by ``make handoff-a1``

Every Liberty view is written in an OpenROAD session of its own, with only
that corner's libraries loaded, because one session with several corners
mixes their clock-to-output times in the model.

Reading the package back
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads a package as the chip team would, in one
OpenROAD session for each corner's Liberty file (the kit's revision 0.1.4). Set ``HANDOFF_DIR`` to read
another package than ``build/handoff`` (for example
``HANDOFF_DIR=build/handoff/a1``). Each session reads the kit's technology
LEF, standard-cell LEF and Liberty and SRAM views at that corner, and then
the package's ``vauxite.lef`` and ``vauxite_CORNER.lib``. It links
``vauxite.v`` against the kit and checks that the LEF macro, the Liberty cell
and the netlist's top module have the same signal pins with the same
directions. It then reads ``vauxite_CORNER.spef`` onto the netlist and checks
that every driver with a load has parasitics, reads both SDC files, and
checks that every row of ``vauxite_spares.csv`` names an instance of the
netlist with the same library cell, and that every flop of
``vauxite_scan_chains.txt`` is an instance of the netlist. A missing file, an error or a warning
while a file of the package is read, and any difference count as a miss. The target prints
``handoff-readback: PASS`` or ``handoff-readback: FAIL`` for each corner and
for the whole package, and fails when a corner has a miss. The logs are in
``build/checks/handoff/readback_NAME/``, where NAME is the package folder.

The read-back does not read ``vauxite.gds`` or ``layer_compare.txt``, and it
lists every file of the package that it does not read. It checks the SDC
files only for syntax and for objects that they name, because both modes are
loaded into one session and no timing is reported. ``make
handoff-readback-detects`` removes one pin from a copy of the LEF and
renames one flop of each chain in a copy of the chain report, and passes only
when the read-back rejects both.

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
metal-fill layers alone. The script places the change's gates on the free
spare cells nearest their registers, and passes every connection that is
longer than its driver can drive within the data-path slew limit through a
chain of free spare inverters, buffered multiplexers or NAND gates used as
inverters. The spare cells that A1 uses are the rows of A1's spare map
(``vauxite_spares.csv`` in A1's package) whose state is ``used``: 128
cells in releases 1.4 and 1.5.
