Revision A1 through spare cells
===============================

Revision A1 was built with ``make a1-eco`` on A0's final database (run
``a0_eco_margins``, eco4). ``make a1-rtl`` applies ``eco/a1.patch`` to a copy
of the RTL, and ``make a1-synth`` synthesizes that copy (about one minute).
The bench passed all nine runs in A1 mode on the patched RTL
(``make a1-bench``, 13,000 cycles per 1,000 symbols, latency 290 symbols).

First attempt
-------------

The first version of ``eco/a1_eco.tcl`` built change 1 as in the trial
(comparator of 6 xor2 and 6 mux2, gating of 8 bits) from the kept reliability
and threshold registers, which A0 now holds. Change 2 took the eleven
saturation pulses in index order into a fixed tree of nor2 and nand2 pairs,
the sticky flag on a spare flop beside the overflow flag, and the STATUS read
decode beside bit 3 of the read data. The STATUS clear strobe is found as the
one net that the overflow and underflow next-state gates share. The script
used 58 spare cells from 23 groups and routed 144 nets:

.. code-block:: text

   A1: 58 spare cells from 23 groups
   A1: instances added, removed, moved or resized: 0
   A1: antenna violations: 2

Sign-off (run a1-first, every group but bench, coverage, mutants, DRC and LVS)
passed equivalence with the resynthesized A1 netlist, the RTL check,
gate-level simulation in A1 mode, structure, crossings, slack (setup
+0.050 ns, hold +0.063 ns), electrical, clocks, routing, power (79.3 mW) and
IR drop. It failed two checks:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: u_eq.g_feedback[4].u_lane.saturation on Metal3 at spare_070_4/A (ratio 298.80, at most 200.00), u_eq.g_feedback[5].u_lane.saturation on Metal3 at spare_070_4/B (ratio 266.38, at most 200.00)
   fail layer/Metal1: 222 changes: ...

The ``frozen`` failure was the configuration's. Its ``layers`` entry names the
layers held unchanged, and it had listed the signal metals that A1 must
change. It now holds only TopVia1 and TopMetal1, beside ``base_layers``.

Antennas
--------

Both antenna misses were on one nor2 that the fixed tree placed halfway
between the pulses of feedback lanes 4 and 5, about 640 um apart, so each
input had a run of 300 um or more on Metal3. A metal-only change can add no
diode. ``repair_antennas -jumper_only`` followed by ``detailed_route`` on the
routed database found the violation at global route but inserted no jumper,
and the ratio stayed at 266.

The pulse tree now joins the two nearest terms first, meets them halfway, and
sends any connection longer than ``A1_RELAY_SPAN`` (200 um) through spare
inverters placed along the way, keeping track of the polarity. The flag's run
to the read decode takes a relay as well. On the same A0 database (6 threads)
the change took 71 spare cells from 35 groups, routed 170 nets in 6 min 27 s
(five router passes, down to 0), and left no antenna violation:

.. code-block:: text

   A1: 71 spare cells from 35 groups
   A1:   sg13g2_inv_1 28, sg13g2_nor2_1 15, sg13g2_nand2_1 12, sg13g2_xor2_1 6, sg13g2_mux2_1 6, sg13g2_a21oi_1 3, sg13g2_sdfrbpq_1 1
   A1: instances added, removed, moved or resized: 0
   A1: antenna violations: 0

``make layer-compare`` on A0's and this A1's GDS:

.. code-block:: text

   layer-compare: PASS, 34 layers, 9 metal, via or fill layers differ, no base layer differs

Not checked here
----------------

The full sign-off of this database and of the one that ``make signoff``
builds from a clean checkout is recorded in the sign-off run record. The
spare cells that change 1 uses sit in 11 groups around the mapper; the setup
slack of the hold stage after the change is in the timing reports of those
runs, not measured separately here.

Release 1.2: the flag at the tree's end
---------------------------------------

On the release 1.2 clock tree the first release run (commit eb2798b) timed
A1 before fill at -0.132 ns at the slow corner in func mode. The path ran
from ``u_eq.g_feedback[6].u_lane.saturation`` through 16 spare gates of the
pulse tree and the relay from the tree's end to the clear strobe, to the
flag's spare flop beside the overflow flag (``spare_153_0/D``), whose clock
arrived 0.185 ns before the launching register's:

.. code-block:: text

   u_eq.g_feedback[6].u_lane.saturation$_DFF_PN0_/CLK    2.164
   spare_093_6/Y (sg13g2_inv_1)                          8.510
   spare_153_0/D (sg13g2_sdfrbpq_1)                      8.787   data arrival
   spare_153_0/CLK                                       9.126 - 7.147 = 1.979
                                                         -0.132  slack (VIOLATED)

The tree has a gate on every level, while the clear strobe and the read data
need only wire. The flag now takes the free spare flop nearest the tree's
end, and the clear strobe is relayed to it. On the A0 database of that run
(6 threads) the change took 73 spare cells from 34 groups and routed 172
nets without antenna violations; with the block extracted and scaled to the
slow corner as the fill stage does, the flag's input had +1.830 ns, the clear
path +5.61 ns and the flag's read path into ``u_regs.s_axi_rdata[3]``
+3.66 ns. The release was then built again from commit aa8d71e.
