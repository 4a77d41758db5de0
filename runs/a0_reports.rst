Revision A0 report excerpts
===========================

Excerpts from the sign-off run of ``make signoff`` on a clean checkout
(commit b8c5dc6, record in the clean-checkout sign-off run). Timing is on
sign-off's own extraction (slow corner at maximum RC, fast at minimum), one
mode and one corner a session, clocks propagated. Each line gives the worst
path of the mode and corner, reset paths aside.

Worst paths
-----------

.. code-block:: text

   func  slow setup: +0.0499 ns [clk] u_eq.g_feedforward[2].u_lane.tap_value[6] -> u_eq.g_feedforward[2].u_lane.segment[101]
   func  slow hold:  +0.3010 ns [clk] u_eq.g_feedback[8].u_lane.operand[1] -> u_eq.g_feedback[8].u_lane.g_tap[5].value[19]
   func  typ  setup: +2.7603 ns [clk] u_eq.g_feedforward[3].u_lane.update_delta[0] -> u_eq.g_feedforward[3].u_lane.g_tap[9].value[3]
   func  typ  hold:  +0.1686 ns [clk] u_align.ram_address_b[6] -> u_align.u_align_b.u_macro
   func  fast setup: +3.4001 ns [clk] fe_b_sample[8] (input port) -> u_align.sample_b[8]
   func  fast hold:  +0.0627 ns [clk] u_decoder.ring_read_address[1] -> u_decoder.u_soft_input_1.u_macro
   shift slow setup: +2.8103 ns rst_n (input port) -> u_eq.g_feedback[8].u_lane.update_product[15]
   shift slow hold:  +0.3012 ns [clk] u_eq.g_feedback[8].u_lane.operand[1] -> u_eq.g_feedback[8].u_lane.g_tap[5].value[19]
   shift typ  setup: +4.4595 ns rst_n (input port) -> spare_111_0
   shift typ  hold:  +0.1685 ns [clk] u_align.ram_address_b[6] -> u_align.u_align_b.u_macro
   shift fast setup: +5.3972 ns rst_n (input port) -> spare_111_0
   shift fast hold:  +0.0627 ns [clk] u_decoder.ring_read_address[1] -> u_decoder.u_soft_input_1.u_macro

Congestion after global routing
-------------------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          197810         95949           48.51%             0 /  0 /  0
   Metal3          346776        159389           45.96%             0 /  0 /  0
   Metal4          488397         51066           10.46%             0 /  0 /  0
   Metal5          593655         35357            5.96%             0 /  0 /  0
   Total          1626638        341761           21.01%             0 /  0 /  0

DRC and LVS
-----------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2110 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 737 s

The kit's extra rules were on. Density was not checked, because the block
carries no metal fill.
