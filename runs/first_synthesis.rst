First synthesis and the choice of FEEDBACK_TAPS
===============================================

The first synthesis of the complete RTL ran through the project flow
(``make synth``, Yosys with the area ABC script, scan flops and clock gates
from the start) at ``FEEDBACK_TAPS`` = 96. The cell statistics report gave:

.. code-block:: text

   101900 1.74E+06 cells
    35469 2.57E+05   sg13g2_buf_1
     8089 3.96E+05   sg13g2_dfrbpq_1
      176 5.43E+03   sg13g2_slgcp_1

Without the 52,604 buffers and ties that ABC leaves (the flow removes them
before floorplanning), that is 49,290 logic cells, against about 31,000
planned. Synthesis of the equalizer alone at the three settings gave the
spread below (Yosys with the same script, buffers and inverters not counted,
plain flops):

.. list-table::
   :header-rows: 1

   * - FEEDBACK_TAPS
     - equalizer cells
     - flops
     - clock gates
   * - 64
     - 32,857
     - 5,471
     - 140
   * - 96
     - 38,636
     - 6,680
     - 176
   * - 128
     - 46,485
     - 8,093
     - 214

The plan's estimate of 17,000 cells for the lanes did not count two
multipliers per lane (the tap product and the LMS update) at 600 to 1,000
cells each, nor the saturating update path. No setting in the accepted range
reaches 31,000, so ``FEEDBACK_TAPS`` was set to 64, the value nearest the
plan, and the planned size is corrected in the specification. Nothing was
padded or removed to move the count.

The resynthesis at 64 taps (``make place``, same flow) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 96 taps
     - 64 taps
   * - logic cells (buffers and ties aside)
     - 49,290
     - 43,004
   * - flops
     - 8,089
     - 6,920
   * - clock gates
     - 176
     - 140
   * - cell area after buffer removal and scan swap
     - not measured
     - 794,589 um2

The core was then sized by ``flow/core_size.tcl`` from the synthesized area:
2030.40 x 1270.08 um (aspect 1.599). The count at 96 taps comes from an
intermediate RTL, before the last fixes of the aligner and register file.
