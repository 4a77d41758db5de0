Revision A0 report excerpts
===========================

Excerpts from the ``a0_eco`` layout. Timing is on the layout extracted with
the kit's rules and the LEF's via resistance, read back as SPEF, with one
corner and one mode loaded in each session. The three worst endpoints of each
clock group are listed.

Setup, functional mode, slow corner
-----------------------------------

.. code-block:: text

   u_eq.g_feedforward[0].u_lane.update_product[21]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.37    8.09    0.28 (MET)
   u_eq.g_feedforward[0].u_lane.update_product[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.46    8.17    0.29 (MET)
   u_eq.g_feedforward[3].u_lane.product[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.52    8.23    0.29 (MET)
   u_regs.s_axi_rdata[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   15.77   13.11    2.66 (MET)

Setup, functional mode, fast corner
-----------------------------------

.. code-block:: text

   u_align.sample_a[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.67    4.28    3.40 (MET)
   u_regs.s_axi_rdata[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   14.82    9.71    5.11 (MET)

Hold, functional mode, slow corner
----------------------------------

.. code-block:: text

   u_decoder.u_soft_input_0.u_macro/A_DIN[7] (RM_IHPSG13_2P_256x16_c2_bm_bist)    2.68    2.79    0.10 (MET)
   u_decoder.u_soft_input_0.u_macro/B_ADDR[3] (RM_IHPSG13_2P_256x16_c2_bm_bist)    2.73    2.84    0.11 (MET)
   s_axi_rvalid (output)                   2.06    2.53    0.47 (MET)

Hold, functional and shift modes, fast corner
---------------------------------------------

Both modes give the same worst endpoints.

.. code-block:: text

   u_decoder.u_soft_input_0.u_macro/A_DIN[7] (RM_IHPSG13_2P_256x16_c2_bm_bist)    1.22    1.23    0.01 (MET)
   u_decoder.u_survivor.u_macro/A_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)    1.06    1.07    0.02 (MET)
   u_decoder.u_survivor.u_macro/A_WEN (RM_IHPSG13_2P_256x32_c2_bm_bist)    1.06    1.07    0.02 (MET)
   u_regs.s_axi_rdata[13]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    0.83    0.99    0.16 (MET)

Congestion after global routing
-------------------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          197810         95810           48.44%             0 /  0 /  0
   Metal3          346776        157494           45.42%             0 /  0 /  0
   Metal4          488397         50507           10.34%             0 /  0 /  0
   Metal5          593655         37170            6.26%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1626638        340981           20.96%             0 /  0 /  0

Antennas after detailed routing and the ECO
-------------------------------------------

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The kit's stricter antenna deck from the closing notes was not run.
