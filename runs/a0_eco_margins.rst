Hold and slew repair on the routed A0 block
==========================================

After the rebuild (run ``a0_rebuilt``), sign-off run eco2 missed hold at one
SRAM data pin and the slew limit at two others:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.01646 ns, u_decoder.u_acs.reliability[23]$_DFF_PN0_/Q to u_decoder.u_reliability.u_macro/A_DIN[29]
   fail slew/func/slow_1p08V_125C: u_decoder.u_survivor.u_macro/A_DIN[31] 0.6255 ns (at most 0.5952)

Cause
-----

The ECO stage (``flow/eco_repair.tcl``) times the routed block on its own
OpenRCX extraction at nominal RC and repaired hold to 0.05 ns. It read
``A_DIN[29]`` at +0.050 ns after its repair, where sign-off, which extracts
the slow corner at maximum RC, read -0.0165 ns. The SRAM's hold time at that
pin is 0.957 ns at the slow corner, so a few percent of wire delay moves the
slack by tens of picoseconds. The slew miss was on a net from a
sg13g2_buf_1 (``place14926``) to two data pins, 0.07 pF, which the ECO did not
look at.

Fix
---

The ECO stage now runs ``repair_design`` with a 15% slew and capacitance
margin ahead of hold repair, and repairs hold to 0.1 ns (``ECO_SLEW_MARGIN``,
``ECO_HOLD_MARGIN`` in the flow settings). The first attempt (run eco3)
let ``repair_design`` also split 13 nets that exceed the fanout limit of 8
only through antenna diodes. Sign-off does not count diodes as loads, and
the 18 buffers that it added broke capacitance and setup:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: fanout17673/X 337.3 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.55125 ns, u_eq.u_loop.error[8]$_DFF_PN0_/Q to u_eq.u_loop.square_high[15]$_DFF_PN0_/D
        8  227.8411  1.4217  1.1201  3.8395 ^ fanout17675/X (sg13g2_buf_1)

The second attempt (run eco4) holds those nets dont_touch during
``repair_design`` and frees them after. It then fixed the one slew net with
one buffer, and hold repair added 428 delay cells (mostly at scan data pins
of the equalizer lanes) and one more at an endpoint that repair left short:

.. code-block:: text

   ECO: 13 nets over the fanout limit only through antenna diodes are held
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 428 hold buffers.
   ECO: 430 cells added, 0 resized, 860 nets rerouted

Detailed routing of the 860 nets ended clean in its fifth pass (1307, 880,
902, 5, 0 violations). The stage took 11 min 45 s on 8 threads.

Results
-------

Sign-off groups slack, electrical, clocks, routing and antenna on the final
database (``eco/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - run
     - setup slack
     - hold slack
     - slew and capacitance
   * - eco2 (hold margin 0.05 ns)
     - +0.050 ns
     - -0.0165 ns
     - 2 slew misses
   * - eco3 (margins, fanout repaired)
     - -0.551 ns
     - +0.062 ns
     - 2 capacitance misses
   * - eco4 (margins, diode-only fanout held)
     - +0.050 ns
     - +0.063 ns
     - none

In eco4 every item of slack, electrical, clocks (16), routing (6) and antenna
passed. The other groups were not run on this database here. The full run is
in the sign-off record of the next full ``make signoff``.
