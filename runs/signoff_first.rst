First full sign-off run
=======================

``signoff run signoff/vauxite.toml`` (all groups, both modes, 8 cores) ran on
the routed base layout of the ``a0_route`` run, before its hold ECO, at
commit 8e0fcbc with the later flow hooks. It took 33 minutes, most of it in
DRC with the extra rules. The verdict was SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   13 of 19 items passed
   FAIL  slack        35 of 39 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed

Setup passed at every corner and mode (worst 0.151 ns). The misses and their
causes:

.. list-table::
   :header-rows: 1

   * - check
     - what it printed
     - cause
     - fix
   * - structure
     - 4 constant outputs (``s_axi_bresp``, ``s_axi_rresp``), 19 unread inputs
     - the slave always answers OKAY, and 18 write-data bits and
       ``fe_b_field_sync`` have no function
     - ``[[allow]]`` entries with their reasons
   * - parasitics, power, ir
     - 32 nets without parasitics; ``instance scan_in\[3\]_buffer:A not found``
     - the scan port buffers were named after the bus bits, and the bracket
       escaping differed between the netlist and the parasitics
     - ``flow/scan_chains.tcl`` names them ``scan_in_3_buffer`` and so on
   * - electrical
     - ``clkbuf_0_u_eq.g_feedback[4].u_lane.line_clk/X 16 (at most 8)``, three
       such pins
     - the tree builder left three gated line clocks with one buffer driving
       16 pins
     - ``flow/post_cts.tcl`` splits every clock driver with more than 8 pins
   * - slack
     - ``hold/func/fast_1p32V_m40C: -0.072 ns``, ``u_align.u_align_a`` address
       pins, 6 endpoints
     - the run read the layout before the hold ECO
     - the configuration reads the ECO variant's database
   * - record
     - ``runs/signoff.csv has no row for vauxite``
     - no run with ``--record`` yet
     - a recorded run on the final layout

A later finding of the trial A1 ECO showed that this layout also lacked the
registers kept for revision A1 (see the trial ECO record), so the layout was
rebuilt from the floorplan with all fixes.
