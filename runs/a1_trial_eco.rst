Trial of revision A1 change 1 on the routed A0 database
=======================================================

Change 1 of revision A1 was tried as a metal-only ECO through spare cells with
``make a1-trial`` (``eco/eco.mk``, 4 threads). The run copied the routed base
database of the ``a0_route`` run (``6_final.odb`` without the hold ECO's delay
cells) into ``build/eco-trial`` and timed it. ``eco/a1_change1_trial.tcl`` then
wired spare gates into the hold stage, rerouted the changed nets and wrote the
patch for the proof, and the new database was timed again. It adds, moves and
resizes no cell:

.. code-block:: text

   ECO: 62 spare cells from 13 groups (047, 048, 060, 061, 062, 076, 077, 078, 090, 091, 147, 148, 149)
   ECO: instances added, removed, moved or resized: 0
   ECO: router violations: 0
   ECO: antenna violations: 2

Missing registers
-----------------

The change was planned at about 25 gates between the mapper's registers and the
D pins of ``fed_back``. The routed database does not hold two of those sources.
The kept reliability register (``u_mapper.reliability``) and the core's
threshold copy (``u_loop.copy_threshold``) are in the synthesized netlist but
were deleted at the floorplan, whose dead-logic pass does not honour the
``keep`` attribute:

.. code-block:: text

   Removed 92 unused instances and 92 unused nets.

The same pass removed the saturation flops of all ten lanes and
``first_saturation``, together with their detection gates, which revision A1
change 2 needs. The trial therefore restores both 6-bit registers on spare
flops before it builds the comparator. The reliability flop takes
``closeness[5:0] | (outer | closeness[6])``. The threshold copy runs on the
free clock and holds through a mux2 whose select comes from the enable of
``u_copy_gate`` through one inverter. Every spare flop used is on ``clk`` and
takes the same reset as ``fed_back``, which the script checks.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - groups
   * - comparator (6 xor2 and 6 mux2, LSB first) and gating of 8 bits
     - 30 gates
     - 6 (147 to 149 beside the mapper, 047, 048, 062)
   * - restored reliability and threshold copy
     - 12 flops, 20 gates
     - 7 more, between the mapper and the copy clock gate
   * - total
     - 62 (12 sdfrbpq_1, 12 mux2, 11 nand2, 11 inv, 7 nor2, 6 xor2, 3 a21oi)
     - 13

Where no inv_1 was left near, an a21oi or a nor2 with its other inputs left
tied low serves as the inverter. The spare map is written to
``build/eco-trial/a1_spare_map.txt``.

Timing
------

Each database was extracted with OpenRCX and the platform's
``rcx_patterns.rules``, the file that the flow's final report used, and timed
at one corner a session with the functional constraints read after the tree.
The setup figures are for the slow corner and the hold figures for the fast
corner.

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - A1 trial
   * - setup slack into ``fed_back`` D
     - 5.919 ns
     - 3.051 ns
   * - setup slack into the restored registers
     -
     - 0.859 ns
   * - setup slack at the ``u_copy_gate`` enable
     - 2.377 ns
     - 2.015 ns
   * - design worst setup slack, total
     - 0.281 ns, 0
     - 0.279 ns, 0
   * - hold slack into ``fed_back`` D
     - 0.118 ns
     - 0.183 ns
   * - hold slack into the restored registers
     -
     - 0.274 ns
   * - design worst hold slack, total
     - -0.054 ns, -0.102 ns
     - -0.054 ns, -0.114 ns

The change takes 2.87 ns of the hold stage's slack. A0 has 5.92 ns, above the
4.5 ns reserve of design review case 4, and 3.05 ns is left. The worst path
starts at a restored threshold flop about 260 um from the mapper:

.. code-block:: text

   0.654    2.733 ^ spare_076_0/Q (sg13g2_sdfrbpq_1)
   0.337    3.070 ^ spare_148_9/X (sg13g2_xor2_1)
   0.304    3.374 v spare_148_7/X (sg13g2_mux2_1)
   ...                (four more mux2 of the chain)
   0.391    4.730 v spare_048_7/X (sg13g2_mux2_1)
   0.260    4.989 ^ spare_147_6/Y (sg13g2_inv_1)
   0.239    5.228 v spare_047_2/Y (sg13g2_nand2_1)
   0.228    5.456 ^ spare_147_3/Y (sg13g2_nor2_1)
                     3.051   slack (MET)

The restored threshold copy is the tightest new path. Its enable leaves the
clock gate's a22oi at 5.96 ns, after the reset synchronizer, and the inverter
that drives the six mux selects adds 1.17 ns. The worst hold slack of -0.054 ns is the same in both databases. In A0 it is on
``u_align.u_align_a.u_macro/A_ADDR[6]``, which the hold ECO of ``a0_route``
repairs.

Routing
-------

The script starts incremental global routing, rewires the spares, destroys the
wires of the 116 nets whose pins changed and routes them with
``global_route -end_incremental`` and ``detailed_route``. The router's passes
walk the whole block and reached zero violations in the fifth (726, 583, 586,
1, 0) after 6 min 57 s. The routed length changed on 369 of 53,325 nets.
The longest net of the patch is ``setting_threshold[5]`` at 887 um, from the
register file to the restored copy.

Two of those register file nets break the antenna rule:

.. code-block:: text

   setting_threshold[2]  Metal4  Cumulative area ratio:  409.98  (limit 200)
   setting_threshold[5]  Metal3  Cumulative area ratio:  313.24  (limit 200)

In the first attempt the copy flops sat beside the comparator, south of the
mapper. Their nets reached 1,299 um, broke the rule on three nets (745 at
worst), and a neighbouring net (``setting_adapt``) was pushed to 213.
``repair_antennas -jumper_only`` on those nets, then ``detailed_route``, did not
clear them. Moving the copy towards the clock gate left the two violations above.
A metal-only change has no diode to add, so these nets stay open here. They
are not needed at all once A0 keeps its own threshold copy beside the mapper.

Equivalence
-----------

The script writes the patch, cut at registers, as two modules
(``build/eco-trial/a1_patch.v``). Yosys proves each with a SAT miter against
a behavioural model, ``fed_back_next = (reliability < threshold) ? 0 : mean``
(``eco/a1_gate_model.sv``) and the restored registers' next state
(``eco/a1_restore_model.sv``):

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!

The proof fails on a copy of the patch with the data inputs of every mux2
swapped (``make a1-trial-equiv-detects``).

Fix for A0
----------

A0 must keep the registers that revision A1 reads. In a scratch session,
``setDoNotTouch`` on the twelve reliability and threshold copy flops of
``1_synth.odb`` ahead of ``eliminate_dead_logic`` kept all twelve. The flow's
floorplan hook runs ahead of that pass, so the flag can be set there for the
kept registers and the saturation flops, then cleared before the clock tree,
because a dont_touch flop stops the tree builder. Once A0 keeps them, the
script takes the existing registers and builds only the comparator and
gating.

Not checked
-----------

No sign-off run was made on the trial database. The shift mode, the
``frozen`` and ``equiv`` checks of the A1 configuration, DRC and LVS on a
GDS, and the layer comparison with A0 were not run. Timing rests on this
session's extraction, not on sign-off's. The proof covers the patch's
combinational cones only. That the restored flops match the RTL registers
(clock, reset, gated clock taken as an enable) rests on the script's check of
their clock and reset nets. Change 2 was not tried.

Follow-up
---------

The floorplan hook ``flow/core_size.tcl`` now marks the 23 registers that
revision A1 reads (threshold copy, mapper reliability, the 11 saturation
pulses) dont_touch before the dead-logic pass, and ``flow/before_cts.tcl``
frees them before the clock tree. The next floorplan reported
``Kept registers: 23 for revision A1`` and ``Removed 5 unused instances``
against 92 before. The trial has not been repeated on that layout, so the
rebuilt-register part above is not needed there and the antenna figures of
this run do not apply to it.
