Release 1.5 sign-off
====================

Release 1.5 puts an antenna diode beside every signal input of the six SRAM
macros and beside every gate that an SRAM output drives, judges the antenna
ratio on the GDS with the macros' own wires and gates (``make antenna``), and
checks the slot phase of every decoded output against the core reset's
release (``tests/output_phase_tb.sv``). The RTL is release 1.4's.

Antennas on the release 1.4 layout
----------------------------------

The flow's ``check_antennas`` and sign-off's antenna check passed release
1.4 with no violation. Neither sees the SRAM macros' internal wires and
gates, and both count the diffusion of a net's driver as protection once any
layer joins it to the gate. ``scripts/antenna_strict.py`` runs a copy of the
kit's antenna deck, written into the build folder at each run, in which a
layer's metal counts unless a diode or a driver is joined by that layer or
one below, and every gate is held to Ant.b (200).

Run antenna-1.4-layout rebuilt release 1.4's routed-block ECO and fill at
commit 8f64a52 from the routed block of this release's build (the stages up
to the routed block are the same in both commits) and ran the check on its
GDS, 4 threads, 12 min:

.. code-block:: text

   antenna: FAIL Ant.b_Metal4: 2 gates
     gate at (1089.55, 1171.44) um, ratio 228.4
     gate at (1089.55, 1173.25) um, ratio 228.4
   antenna: FAIL Ant.b_Metal5: 2 gates
   antenna: FAIL Ant.b_TopMetal1: 2 gates
   antenna: FAIL Ant.b_TopMetal2: 2 gates

Both gates lie inside ``u_decoder.u_soft_input_1.u_macro`` on one net whose
ratio passes 200 once Metal4 is drawn and stays there on every higher layer.
On a small layout drawn by ``scripts/antenna_cases.py`` (a gate of
0.13 um2 under a 40 um2 Metal2 plate, its diode joined through Metal3 only)
the check reports a ratio of 308.9 from Metal2 up, where the kit's own deck
reports nothing; with the diode joined on Metal1, it passes. ``make
antenna-detects`` runs both in CI, and a missing GDS fails it.

Diodes at the macros
--------------------

The routed-block ECO (``flow/eco_repair.tcl``) adds one ``sg13g2_antennanp``
for each of the 1,274 connected signal inputs of the macros (tied inputs
included) and for each of the 134 gates that a macro output drives, and
places them at the free sites nearest their pins with every other cell held:

.. code-block:: text

   ECO: 1408 antenna diodes, 1274 at memory inputs and 134 at gates that memory outputs drive

A trial placement on the placed block put the inputs' diodes 10.6 to 32.7 um
from their pins (median 17.6 um), beyond the 10 um macro keep-out, and the
gates' diodes 1.7 to 10.7 um from theirs. The tie cells of the tied inputs
lie 10.8 to 44.8 um from their pins (median 25.5 um), so their diodes are
the nearer protection.

In the first trial (run release-1.5-first, the ECO of commit 97338ee) the
diodes were added after the hold repair. The strict check passed on its GDS (no gate over any ratio,
12 min), but sign-off failed its electrical check, since the slew repair had
not seen the diodes' wires:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 113 s
           fail slew/func/slow_1p08V_125C: 15 pins over; worst u_decoder.u_survivor.u_macro/A_BM[15] 0.5303 ns (at most 0.5)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_decoder.u_survivor.u_macro/B_DOUT[30] 70.13 fF (at most 64)

The 15 pins are twelve bit-mask inputs of the survivor memory and three
pins of the buffers that drive them; the two outputs drive registers about
240 um away. The ECO then placed the diodes before its slew repair, counted
them as loads in its fanout test, and after the hold repair moved each diode
to the net that then reached its pin (run release-1.5-second). The strict
check was not run on that GDS. Sign-off still failed its electrical check,
on a net of a buffer that the slew repair itself had added (a
``sg13g2_buf_1`` driving 390 um) and on two SRAM outputs:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst place17755/A 0.5041 ns (at most 0.5), load_slew23899/A 0.5038 ns (at most 0.5)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_decoder.u_reliability.u_macro/B_DOUT[1] 69.43 fF (at most 64), u_decoder.u_survivor.u_macro/B_DOUT[27] 65.01 fF (at most 64)

The ECO estimates the nets that it changes from their global routes at
nominal capacitance, while sign-off reads the slow corner's extraction 12%
higher, and the detailed routes around the new diodes ran longer than the
global ones: ``reliability_read_data[1]`` held 47.1 fF of wire before the ECO
and 57.8 fF after it (nominal, sign-off's extraction). The ECO now estimates
the nets that it changes with the slow corner's capacitance 12% higher, and
buffers every SRAM output whose loads lie more than 200 um (x plus y) from
its pin with an ``sg13g2_buf_4`` beside the pin. Its input is then the gate
that takes the diode.

Release run
-----------

Run release-1.5 is ``make signoff SIGNOFF_FLAGS=--record`` at commit
6a52b9a on 8 threads. Its build folder was empty at the start of the
session: ``make eco`` built synthesis to the routed block there from a
checkout of 8f64a52, whose flow files up to the routed block equal
6a52b9a's. The two trials above ran on the same build, the first with the
ECO of commit 97338ee and the second with 6a52b9a's ECO less the SRAM output
buffers and the capacitance spread, which was not committed on its own. ``make signoff`` found those stages
unchanged and ran the ECO, the fill, both revisions' sign-off, the
read-back of both packages and ``make checks``.

.. code-block:: text

   ECO: 25 memory outputs buffered
   ECO: 1408 antenna diodes, 1274 at memory inputs and 134 at gates that memory outputs drive
   ECO: 6 antenna diodes moved to the net that reaches their pin
   ECO: 1673 cells added in all, 26 resized, 15 nets with changed connections, 2604 nets rerouted
   [INFO ANT-0002] Found 0 net violations.
   Metal1 38.62%, Metal2 35.86%, Metal3 38.88%, Metal4 36.50%, Metal5 47.58%, TopMetal1 42.43%
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds

The buffered outputs' loads lay 203.4 to 306.9 um from their pins. A0's
sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  lvs          12 of 12 items passed, 634 s
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  faults       1 of 1 items passed, 22 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst data-path slew is 0.4932 ns (``place15334/A``, slow corner) and
the worst SRAM output load 39.31 fF. The fault check ran ``make
output-phase`` on a copy with ``tests/faults/release_phase_early.patch``
applied: "the command exited with 2 and printed 'be_valid in slot phase 3'".

Revision A1's ECO on the new A0 took the same 128 spare cells from the same
53 groups as in release 1.4 and relayed the same 20 loads:

.. code-block:: text

   A1: 20 loads beyond their driver's reach relayed
   A1: 128 spare cells from 53 groups
   A1: instances added, removed, moved or resized: 0
   A1: antenna violations: 0
   Metal1 38.59%, Metal2 35.78%, Metal3 38.78%, Metal4 36.39%, Metal5 47.44%, TopMetal1 42.43%
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs

A1's sign-off:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 272 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  slack        39 of 39 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  lvs          12 of 12 items passed, 708 s
   PASS  drc          3 of 3 items passed, 2116 s
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

A1's change, read by OpenSTA on sign-off's database and extraction of A1
(not by sign-off itself): setup at the slow corner +0.772 ns at the hold
stage's inputs (``u_eq.u_loop.fed_back[4]``), +2.014 ns at the saturation
flag's input (``spare_065_0/D``) and +3.163 ns at bit 3 of the read data;
hold at the fast corner +0.203 ns at ``fed_back[6]``.

Both packages read back at all three corners, and A0's read-back rejected
its bad input:

.. code-block:: text

   handoff-readback: PASS, corners slow typ fast of /work/main/build/handoff
   handoff-readback: PASS, corners slow typ fast of /work/main/build/handoff/a1
   handoff-readback: FAIL slow, 2 misses in /work/main/build/checks/handoff/readback_case

``make checks`` then passed with its bad-input tests:

.. code-block:: text

   scan-shift: PASS
   x-after-reset: PASS
   output-phase: PASS
     ok    utilization 53.2% (cells 958847 um2 without fill and decap, macros 406551 um2, core 2566233 um2), target 53% +/- 2 points
     ok    150 spare groups, 25039 um2, 2.61% of the cell area, target 2% to 3%
     ok    0 of 6912 functional flops beyond 80 um of a spare group, farthest 77.5 um (u_eq.u_sum.group_sum\[79\]$_DFF_PN0_)
     ok    clk skew 0.343 ns, limit 0.450 ns
     ok    axi_clk skew 0.013 ns, limit 0.050 ns
     ok    clk tree minus axi_clk tree -0.015 ns, limit 0.150 ns
   targets: PASS, 8 results
   latency-equal: PASS, 290 symbols in both revisions
   clock-slew: func mode, slow corner, clk rise: 10825 pins, worst 0.227 ns at u_decoder.u_soft_input_0.u_macro/A_CLK, limit 0.300 ns
   clock-slew: PASS
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS (A0), fill-density: PASS (A1)
   antenna: eco
   antenna: PASS, no gate over any ratio
   antenna: a1
   antenna: PASS, no gate over any ratio
   own checks: PASS
   ERROR: be_valid in slot phase 3 of the count from the rst_n release, expected phase 4 (clk edge 4736)
   antenna: FAIL Ant.b_Metal2: 1 gates
   own checks on bad inputs: PASS
   signoff make exit 0

The two antenna decks ran side by side, 12 minutes each on 4 threads. The
whole ``make signoff`` took 2 h 31 min from the ECO on.

Fill timing and the window of axi_clk
-------------------------------------

``make fill-timing`` of A0 and of A1 (runs/fill_timing_1_5) ran on copies of
the build's flow folder, taken once each revision's final database was
written, beside the ``make signoff`` above. With every fill shape taken as a
grounded wire, the worst setup path at the slow corner in func mode
(``lane_sum[27]``) keeps +0.0110 ns in A0 and +0.0085 ns in A1, shift mode
+1.988 ns; hold keeps at least +0.2909 ns at the slow corner and +0.0889 ns
at the fast corner in both.

``make clock-window`` on copies of the two packages:

.. code-block:: text

   corner    A0                     A1                     both
   slow      -0.620 to +0.603 ns    -0.619 to +0.605 ns    -0.619 to +0.603 ns
   typ       -0.354 to +0.361 ns    -0.353 to +0.362 ns    -0.353 to +0.361 ns
   fast      -0.206 to +0.204 ns    -0.206 to +0.204 ns    -0.206 to +0.204 ns

The bounding endpoints are release 1.4's (hold at ``u_align.skew_in_use[3]``
and ``u_regs.s_axi_rdata[23]`` at every corner).

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - release 1.4 (A0)
   * - setup slack, ns
     - +0.0230
     - +0.0205
     - +0.0221
   * - hold slack, ns
     - +0.0712
     - +0.0712
     - +0.0873
   * - clock power, mW
     - 13.21
     - 13.21
     - 13.20
   * - total power, mW
     - 61.19
     - 61.20
     - 61.17
   * - cell area, um2
     - 958,847
     - 958,847
     - 950,769
   * - utilization
     - 53.2%
     - 53.2%
     - 52.9%
   * - IR drop (VDD)
     - 0.33% (3.95 mV)
     - 0.33% (3.95 mV)
     - 0.20% (2.42 mV)

A0's worst setup path ends at ``u_eq.g_feedforward[2].u_lane.lane_sum[27]``
at the slow corner in func mode, its worst hold path at
``u_decoder.u_survivor.u_macro`` (``B_REN``) at the fast corner. Coupling in
sign-off's slow-corner extraction of A0 (``scripts/spef_coupling.py``):

.. code-block:: text

   slow_1p08V_125C.spef: 55502 nets, D_NET total 399.3 pF, ground 265.5 pF, coupling 133.8 pF, coupling share 33.5%

Release check
-------------

``signoff run --release`` then ran on each revision, side by side, each with
an output folder of its own, against the records just written in
``runs/signoff.csv`` (the file committed with this record):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 19 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

Both note that the kit's extra DRC rules were not run in a release run of
over 10,000 cells; the runs with ``--record`` above ran them, with no
violation.

Not run
-------

Release 1.5 was not rebuilt by one ``make signoff`` from an empty build
folder. Its layout was not timed with the Liberty of revision 0.1.3, and
crosstalk was not analysed. ``make antenna`` reports only the gates over the
ratio, so the margin that the diodes leave was not measured.
