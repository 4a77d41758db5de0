Metal fill of revision A0 and revision A1
=========================================

The A0 GDS had no metal fill. The kit's density deck
(``run_drc.py --density_only``) on the final A0 GDS of the clean-checkout
sign-off read Metal1 26.4%, Metal2 12.3%, Metal3 15.5%, Metal4 10.0%,
Metal5 5.3% and TopMetal1 5.8%, against global minimums of 35% (25% on
TopMetal1). The chip can't fill inside the block, whose LEF obstructs those
layers.

Fill stage
----------

``flow/metal_fill.tcl`` now runs OpenROAD's ``density_fill`` on the repaired
block (``6_0_eco.odb``), before the final report and the GDS, with the
project's rules in ``flow/fill.json``. The figures come from the kit's
filler rules (MFil.a1, MFil.a2, MFil.b, MFil.c, TM1Fil.a, TM1Fil.b, TM1Fil.c).
The flow then runs the kit's density deck on the GDS
(``scripts/fill_density.py``) and writes the densities to
``reports/.../eco/fill_density/density.txt``. These are figures, not a check.

Three spacings to wires, pins and obstructions on Metal1 to Metal5 were
tried on the same repaired block (runs fill06, fill08 and fill10, working
build). Each was timed with the flow's own extraction, capacitance scaled to
the corner as sign-off scales it, the functional SDC, and one corner per
session (``make fill-timing``).

Sign-off's extraction does not count fill. Its slow-corner SPEF held the
same total net capacitance with and without fill (357.44 pF in runs a0-pass
and a0-fill). The flow's extraction does not count fill either. So
``flow/fill_timing.tcl`` also draws every fill shape as a grounded special
wire and extracts again. Grounded fill couples more than floating fill, so
that figure bounds the fill's effect from above.

.. list-table:: Slow-corner setup, func mode (ns); fill drawn as grounded wires
   :header-rows: 1

   * - spacing to wires
     - fill shapes, Metal1 to Metal5
     - signal net capacitance (pF, nominal)
     - worst setup slack
     - change
   * - no fill
     - 0
     - 357.4
     - +0.0499
     -
   * - 0.6 um (run fill06)
     - 458,188
     - 399.0
     - -0.0219
     - -0.072
   * - 1.0 um (run fill10)
     - 365,658
     - 388.3
     - +0.0040
     - -0.046

At nominal capacitance (before the corner scaling was added to the script)
the changes were -0.064 ns at 0.6 um, -0.050 ns at 0.8 um and -0.041 ns at
1.0 um. A 0.6 um spacing would leave the worst path 22 ps short with
grounded fill. The 1.0 um spacing keeps +0.004 ns even then, so the fill stage uses 1.0 um and the block keeps
its +0.050 ns sign-off setup slack as the margin for the fill. Hold moved little.
The grounded fill moved the fast-corner worst hold from +0.0627 ns to
+0.0896 ns and the slow-corner worst hold from +0.3010 to +0.2999 ns
(``make fill-timing``, run fill10).

.. code-block:: text

   Fill timing: slow corner, fill grounded 0
   worst slack max 0.0499
   worst slack min 0.3010
   Fill timing: slow corner, fill grounded 1
   worst slack max 0.0040
   worst slack min 0.2999

Density
-------

The fill stage of run fill10 gave, from the kit's density deck on the A0 GDS:

.. code-block:: text

   Metal1      36.48%   kit's bounds: Min = 35.00%,  Max = 60.00%
   Metal2      24.46%   kit's bounds: Min = 35.00%,  Max = 60.00%
   Metal3      26.49%   kit's bounds: Min = 35.00%,  Max = 60.00%
   Metal4      32.63%   kit's bounds: Min = 35.00%,  Max = 60.00%
   Metal5      36.20%   kit's bounds: Min = 35.00%,  Max = 60.00%
   TopMetal1   41.27%   kit's bounds: Min = 25.00%,  Max = 70.00%
   rules that the deck reports broken: M2.j, M4.j, M3.j, AFil.g, M3Fil.h, M2Fil.h, TM2.c

With 0.6 um spacing, Metal2 reached 28.9%, Metal3 30.6% and Metal4 36.1%. The
density rules stay off in sign-off (``[decks] density`` is not set), since
they also cover TopMetal2, Activ and GatPoly, which the chip fills. Metal2 to
Metal4 are below the kit's global minimum and stay open for the chip's
density plan (integration notes, section Metal fill and density).

Revision A1
-----------

``eco/a1_eco.tcl`` takes A0's fill off Metal1 to Metal5 before it routes the
change, and runs ``density_fill`` again on those layers with A0's rules
afterwards. TopMetal1 is a held layer of A1 and keeps A0's fill as it is.
Run fill10-a1 (working build, 4 threads) rewired the same 71 spare cells with
no instance added, moved or resized and no antenna violation, and refilled
Metal1 to Metal5 with 364,750 shapes.

Sign-off with fill
------------------

The 0.6 um fill passed every check in ``signoff run signoff/vauxite.toml``
(run a0-fill, DRC with the extra rules included, 1,730 s). The 1.0 um fill
passed too (run a0-fill10, 6 threads):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2146 s
           note: density was not checked
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup (+0.0499 ns), hold (+0.0627 ns), power (79.3 mW) and IR drop (0.12%)
equal those of the run without fill, because sign-off does not extract the
fill. Revision A1 with its refill passed in run a1-fill10 (6 threads), with
the frozen layers and placement held:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 249 s
   PASS  drc          3 of 3 items passed, 2196 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

A1's setup slack is +0.047 ns and its hold slack +0.063 ns. ``make
layer-compare`` on the two GDS files passed, with 13 metal, via and fill
layers that differ and no base layer.

Not done
--------

- Runs fill10, a0-fill10 and a1-fill10 were made on the working build, in
  which the fill stage and A1's ECO were started by hand from the kept ECO
  database. The clean-checkout ``make signoff`` of run release-1.0 later
  rebuilt both revisions with the fill stage and gave the same figures
  (runs/signoff_release.rst).
- The effect of floating fill was not extracted. Only the grounded bound was.
