Clock balance against the extracted layout
==========================================

The first routed run (``route_first``) balanced ``axi_clk`` to ``clk`` at the
clock tree step, with 15 sg13g2_buf_4 cells at the ``axi_clk`` root. The step
reported the two trees 96 ps apart at the slow corner:

.. code-block:: text

   Clock balance: clk 2.359 ns, axi_clk 0.531 ns before the root delay
   Clock balance: clk 2.359 ns, axi_clk 2.353 ns, 15 buffers at the axi_clk root
   slow clk 2.359 axi_clk 2.455 difference -0.096 ns

On the routed block, extracted with the kit's rules (``IHP_rcx_patterns.rules``)
and read back as SPEF, the mean register arrivals were 2.079 ns for ``clk``
and 2.403 ns for ``axi_clk``, so the trees were 324 ps apart against the
150 ps target. The core tree came out 0.28 ns shorter than estimated, the AXI
tree, which is mostly the buffer chain, only 0.05 ns.

Cause
-----

The platform estimates clock wires at 2.49 ohm/um. The extraction rules give
0.44 ohm/um for a minimum-width wire on Metal2 to Metal5, so the estimate
slows the long core tree (about 2 mm of trunk) far more than the short AXI
tree. Replaying the clock tree database with other clock wire settings showed
where the error lies:

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - clk slow (ns)
     - axi_clk slow (ns)
     - clk fast (ns)
     - axi_clk fast (ns)
   * - platform (2.49 ohm/um, 0.145 fF/um)
     - 2.359
     - 2.455
     - 1.203
     - 1.051
   * - Metal5 layer values
     - 1.978
     - 2.347
     - 0.889
     - 0.995
   * - 0.44 ohm/um, 0.145 fF/um
     - 2.132
     - 2.430
     - 0.937
     - 1.024
   * - extracted, routed block
     - 2.079
     - 2.403
     - 0.927
     - 1.012

Fix
---

Before the tree is built, the clock wires are estimated with the rules'
resistance and the platform's capacitance (``CLOCK_WIRE_RES``,
``CLOCK_WIRE_CAP`` in the flow settings). The same tree then measured
2.074 ns for ``clk`` and needed 13 root buffers in place of 15. The estimate
agreed with the extraction within 55 ps at both corners.

The same rebuild also showed that the first choice of leaf for the SRAM clock
pins could land on an H-tree branch that drives one flop besides its buffers
(``clknet_7_106_0_clk_regs``), which clocks the macro early. A leaf is now a
net that drives only flop clock pins and the tree builder's dummy loads. A
dummy load is given up where the macro pins would pass the fanout limit of 8,
and the leaf must lie within 150 um of the pin. A first version without the
dummy loads as room picked leaves up to 695 um away and was stopped at the
tree step.

.. list-table::
   :header-rows: 1

   * - run
     - clk slow (ns)
     - axi_clk slow (ns)
     - difference (ns)
     - measured on
   * - ``route_first``, platform estimate
     - 2.079
     - 2.403
     - -0.324
     - extracted, routed
   * - ``a0_route``, rules' resistance
     - 2.030
     - 2.116
     - -0.086
     - extracted, routed

The figures are the mean clock arrival at the registers, macros left out,
as the sign-off SDC helper measures them, with both corners loaded in one
session. Sign-off loads one corner a session, which was not run here.
