Metal fill of release 1.1
=========================

Release 1.0 filled Metal1 to Metal5 and TopMetal1 at 1.0 um from every wire
(runs/fill.rst). Its A0 GDS broke the kit's density rules on three of the
block's own layers. Release 1.1 makes the fill timing-aware, so that Metal2
to Metal4 reach the kit's limits, and makes the fill stage fail when a
density rule on Metal1 to Metal5 or TopMetal1 breaks.

All runs below were made on one working build of commits 17ebe7e to
40277a2 and their trials (flow stages to the hold ECO as in ``make signoff``, 4 threads for each
fill and timing run). Runs fillu, fillp08, filla08 and filla10 are trials on the
routed block before the hold ECO (``base/6_final.odb``, 27 delay cells
fewer); the others start from the ECO's database, as the flow does. The
clean-checkout sign-off of the release is run release-1.1
(runs/signoff_release_1_1.rst).

Density before: what kept fill out
----------------------------------

Run fill10-b is the release 1.0 fill stage (its script and rules from commit
f7dd161) on this build's ECO database. The kit's density deck
(``run_drc.py --density_only``, through ``scripts/fill_density.py``) reported:

.. code-block:: text

   block's layers (Metal1 to Metal5, TopMetal1), rules broken: M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j
   fill-density: FAIL M2.j on Metal2: global density 24.5%
   fill-density: FAIL M2Fil.h on Metal2: 13 windows of 800 x 800 um, worst 19.0%
   fill-density: FAIL M3.j on Metal3: global density 26.5%
   fill-density: FAIL M3Fil.h on Metal3: 9 windows of 800 x 800 um, worst 20.9%
   fill-density: FAIL M4.j on Metal4: global density 32.6%

(The fill-density lines are from the judgement as committed now; the deck's
log and report of this run are the bad input of ``make
fill-density-detects``, in ``tests/cases/checks/fill_density_1_0/``.)

The deck lists only the windows that break a rule. ``scripts/fill_windows.py``
(a report, not a check) measures all 15 windows that the deck places, in 20 um
tiles, and draws the Metal2 and Metal3 density maps below. Its windows agree
with the deck's: 13 Metal2 windows below 25%, the lowest 19.04%, and 9 Metal3
windows, the lowest 20.94%, both at (400, 400) um, over the equalizer's core.

.. list-table:: Density windows of 800 x 800 um, release 1.0 fill (run fill10-b)
   :header-rows: 1

   * - layer
     - global (deck)
     - lowest window
     - highest window
     - windows below 25%
   * - Metal1
     - 36.48%
     - 35.55%
     - 37.92%
     - 0
   * - Metal2
     - 24.46%
     - 19.04%
     - 25.80%
     - 13
   * - Metal3
     - 26.49%
     - 20.94%
     - 27.29%
     - 9
   * - Metal4
     - 32.63%
     - 26.60%
     - 34.76%
     - 0
   * - Metal5
     - 36.20%
     - 33.07%
     - 36.92%
     - 0
   * - TopMetal1
     - 41.27%
     - 40.91%
     - 42.68%
     - 0

``runs/fill_density_1_0.png`` is the map of run fill10-b, Metal2 above,
Metal3 below, north up, one square for each 20 um tile: dark red below 15%,
orange 15 to 25%, yellow 25 to 35%, green 35 to 60%, blue above 60%. The
SRAM strips along the north and south edges are green from the macros' own
metal, which the deck counts. The logic between them is orange and dark red
nearly everywhere. There the cause is the spacing, not the macros: a fill
shape of 1.2 um with 1.0 um to the wires on either side needs a gap of 3.2 um
between wire edges, seven free tracks at the 0.48 um pitch of Metal2 or the
0.42 um pitch of Metal3, and the routed logic seldom leaves that. The kit
allows 0.42 um to metal and 1.0 um wide shapes, a gap of 1.84 um (four free
tracks).

.. image:: fill_density_1_0.png

Timing-aware fill
-----------------

The fill stage (``flow/flow.mk``, target ``build/.../eco/6_final.gds``) now
runs, on the ECO's database:

1. ``flow/fill_nets.tcl``, once for each mode: extracts the block (OpenRCX,
   capacitance scaled by 1.12 to the slow corner, as sign-off scales it), times
   it at the slow corner with the mode's SDC and lists the protected nets:
   every net whose worst setup slack (the slack at its driver, or at the loads
   of a port) is below the threshold, and every net that clock tree synthesis
   marks as a clock net, with the clock ports.
2. ``flow/fill_keepout.py``: draws, as special wires of a net
   ``fill_keepout``, every shape of the protected nets widened to keep 1.0 um
   of fill off their own layer, and their footprint, 0.42 um wider on each
   side, on the routing layers directly above and below.
3. ``flow/metal_fill.tcl``: ``density_fill`` with ``flow/fill.json``; it keeps
   its space from ``fill_keepout`` as from any other shape. The net is then
   taken out and the database written.
4. The final report, the GDS, and the density deck, which fails the stage when
   a rule on the block's layers breaks.

The settings, each with its reason in ``flow/fill.json``:

.. list-table::
   :header-rows: 1

   * - layer
     - space to wires
     - space between fill
     - shapes (um)
     - protected nets
   * - Metal1, Metal5
     - 1.0
     - 0.8 (Metal1), 1.2 (Metal5)
     - release 1.0
     - as every net
   * - Metal2, Metal3
     - 0.42 (MFil.c)
     - 0.42 (MFil.b)
     - 5 x 5 down to 1 x 1 (MFil.a1, MFil.a2)
     - 1.0 on the layer, none above or below
   * - Metal4
     - 0.42
     - 1.2
     - 5 x 5 down to 1 x 1
     - 1.0 on the layer, none above or below
   * - Metal1 to Metal5
     - as above
     - as above
     - as above
     - below 0.3 ns (strong): 3.0 um on every layer
   * - TopMetal1
     - 4.0
     - 3.0
     - release 1.0
     - as every net

Choosing the threshold
~~~~~~~~~~~~~~~~~~~~~~

The threshold comes from the fill's measured cost. Run fillu protected only
the clock nets and filled Metal2 to Metal4 at the kit's spacing everywhere.
With its fill drawn as grounded wires (``flow/fill_timing.tcl``, slow corner,
func mode), each unit's worst setup path lost:

.. list-table:: Slow-corner setup by unit (ns), func mode; run fillu, routed block before the hold ECO
   :header-rows: 1

   * - unit
     - no fill
     - fill grounded, only clock nets protected
     - change
   * - feed-forward lanes
     - +0.0559
     - -0.0505
     - -0.106
   * - feedback lanes
     - +0.2554
     - -0.0116
     - -0.267
   * - recursion loop
     - +0.5468
     - +0.2368
     - -0.310
   * - equalizer, other
     - +0.5511
     - -0.0029
     - -0.554
   * - decoder
     - +0.7150
     - +0.0284
     - -0.687
   * - alignment
     - +0.7043
     - -0.0091
     - -0.713

No unit's worst path lost more than 0.713 ns, so a threshold of 0.8 ns leaves
every unprotected path at least 0.087 ns. The paths below 0.8 ns keep the
wide spacing. At 0.8 ns the slow-corner func mode listed 8,317 nets of 51,068
timed nets on the ECO's database, and shift mode, whose clocks have a 20 ns
period, none; with the 2,115 clock nets, 9,978 nets were protected.

The first protection kept only 1.0 um on the wire's own layer. Run fillp08
(threshold 0.8 ns) still lost 67 ps on the worst path (+0.0559 to -0.0110
ns), against 46 ps with the release 1.0 fill, because the new fill covers
most of Metal3 over the protected Metal2 wires and of Metal2 under the Metal3
ones. Run filla08 added the keep-out on the layers above and below, and the
worst path lost 45 ps (+0.0559 to +0.0111 ns). The density cost of the
protection was small:

.. list-table:: Global density by the kit's deck (%), trials on the routed block before the hold ECO
   :header-rows: 1

   * - run
     - protected
     - Metal2
     - Metal3
     - Metal4
     - worst setup, fill grounded (ns)
   * - fillu
     - clock nets; Metal4 0.42 um between fill
     - 40.11
     - 42.32
     - 58.82
     - -0.0505
   * - fillp08
     - below 0.8 ns and clock, own layer only
     - 39.00
     - 40.76
     - 45.57
     - -0.0109
   * - filla08
     - below 0.8 ns and clock, own layer and above and below
     - 36.56
     - 38.86
     - 38.56
     - +0.0111
   * - filla10
     - below 1.0 ns and clock, own layer and above and below
     - 35.66
     - 37.84
     - 36.80
     - +0.0114

Metal4 reached 58.82% in run fillu, 1.2 points below the kit's maximum of
60%, so it keeps the release 1.0 space of 1.2 um between fill shapes (runs
fillp08 onward). In run filla08, 10,044 nets were protected: 8,387 by slack
and 1,657 further clock nets (the figures that ``flow/fill.json`` quotes). A threshold of 1.0 ns (run filla10) gained 0.3 ps on the
worst path and left Metal2 0.66 points above 35%; 0.8 ns was kept.

The strong tier
~~~~~~~~~~~~~~~

With these settings (commit 17ebe7e) the A0 fill passed, but A1's did not
time. A1's refill first took A0's list alone, and its change's new nets were
unprotected: with the fill grounded, the path to ``spare_153_0/D`` went from
+0.1075 to -0.6317 ns at the slow corner. Commit 734e1a9 made A1 protect, by
the same rule, the nets that its own timing before fill lists (10,060 nets
with A0's). The path still went to -0.2065 ns. It is a chain of 16 small
spare gates (nor2, inv, nand2, a21oi) joined by the change's long relay
wires, and each wire's capacitance grew by 5 to 12% with fill kept 1.0 um
away on its layer and off its footprint on the next layers (from 0.056 to
0.061 pF on ``spare_054_4/Y``, for example).

Commit 40277a2 adds a strong tier: the nets below 0.3 ns keep fill 3.0 um
away on every layer from Metal1 to Metal5, wherever their shapes lie. 0.3 ns
is the largest loss seen with the 1.0 um protection (0.31 ns on that path),
rounded up. Trials s0 (A0) and s1 (A1, on A1's unfilled database of the
working build) gave, with the fill grounded, slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - trial
     - strong nets
     - worst setup (ns)
     - its endpoint
     - Metal2, Metal5 global (deck)
   * - s0 (A0)
     - 346
     - +0.0355
     - ``u_eq.g_feedforward[2].u_lane.segment[101]/SCD``
     - 36.02%, 35.31%
   * - s1 (A1)
     - 380
     - +0.0107
     - ``spare_153_0/D``
     - 35.76%, 35.09%

The corridor costs Metal5 about 0.9 points, since it keeps the release 1.0
rules (1.0 um from every shape, 1.2 um between fill shapes) and has no
density to spare.

Density after
-------------

The fill stage of commit 40277a2 on the ECO's database of A0 (``make
eco``), and A1's refill (``make a1-eco``, same rules without TopMetal1),
gave from the kit's deck the results below. A0 protected 9,978 nets (346
strong), A1 10,060 (380 strong), A0's list included.

.. code-block:: text

   A0: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none
   A0: fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   A1: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none
   A1: fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds

Both still report AFil.g (Activ 34.5%) and TM2.c (TopMetal2 0%), which the
chip's fill meets.

.. list-table:: Density (%), release 1.1 fill (commit 40277a2); global by the kit's deck, windows by scripts/fill_windows.py
   :header-rows: 1

   * - layer
     - A0 global
     - A0 lowest window
     - A0 highest window
     - A1 global
     - A1 lowest window
     - release 1.0 fill: global, lowest window
   * - Metal1
     - 36.42
     - 36.07
     - 37.57
     - 36.31
     - 36.03
     - 36.48, 35.55
   * - Metal2
     - 36.02
     - 29.81
     - 38.63
     - 35.76
     - 29.24
     - 24.46, 19.04
   * - Metal3
     - 38.43
     - 31.69
     - 40.55
     - 38.19
     - 31.20
     - 26.49, 20.94
   * - Metal4
     - 37.91
     - 31.40
     - 41.14
     - 37.59
     - 30.80
     - 32.63, 26.60
   * - Metal5
     - 35.31
     - 31.65
     - 36.00
     - 35.09
     - 31.43
     - 36.20, 33.07
   * - TopMetal1
     - 41.27
     - 40.91
     - 42.68
     - 41.27
     - 40.91
     - 41.27, 40.91

Every window of every layer is between 25% and 75%, and every global figure
between 35% and 60% (TopMetal1 25 to 70%). Metal5 passes by little (A1
35.09%), for the reason given above. The lowest windows still lie over the
equalizer's core at (400, 400) um, where the protected nets are.
``runs/fill_density_1_1.png`` is A0's map in the same colours as above: the
logic is now yellow (25 to 35%) with green, orange where protected nets run
close together, and blue (above 60% in a 20 um tile) in the macros' halos and
channels, where nothing is routed.

.. image:: fill_density_1_1.png

Timing with the fill
--------------------

``make fill-timing`` (A0) and ``make fill-timing FILL_TIMING_VARIANT=a1`` on
the working build of commit 40277a2 time each corner and mode as extracted
and with every fill shape drawn as a grounded wire. Grounded fill couples
more than floating fill, so the second figure bounds the fill's effect from
above. Their summaries are in ``runs/fill_timing_1_1/``. The release 1.0
column is run fill10-b's fill timed the same way (slow and fast corner, func
mode only).

.. list-table:: Worst slack (ns); capacitance is the total over every signal net of the SPEF
   :header-rows: 1

   * - figure
     - A0, no fill
     - A0, release 1.0 fill, grounded
     - A0, release 1.1 fill, grounded
     - A1, no fill
     - A1, release 1.1 fill, grounded
   * - setup, slow, func
     - +0.0499
     - +0.0040
     - +0.0355
     - +0.0470
     - +0.0107
   * - setup, slow, shift
     - +2.8103
     - (not timed)
     - +2.4861
     - +2.7895
     - +2.4791
   * - hold, slow, func
     - +0.3010
     - +0.2999
     - +0.2929
     - +0.3059
     - +0.2982
   * - hold, slow, shift
     - +0.3012
     - (not timed)
     - +0.2931
     - +0.3060
     - +0.2983
   * - hold, fast, func
     - +0.0627
     - +0.0896
     - +0.0937
     - +0.0627
     - +0.0955
   * - hold, fast, shift
     - +0.0627
     - (not timed)
     - +0.0937
     - +0.0627
     - +0.0955
   * - signal capacitance, slow corner
     - 400.3 pF
     - 434.9 pF
     - 453.0 pF
     - 404.0 pF
     - 456.0 pF
   * - signal capacitance, fast corner
     - 314.5 pF
     - 341.7 pF
     - 355.9 pF
     - 317.4 pF
     - 358.3 pF

Setup at the slow corner and hold at both corners stay non-negative in both
modes and both revisions. A0's worst setup path is the scan data pin of
``u_eq.g_feedforward[2].u_lane.segment[101]`` in all three A0 columns; its
nets are strong, and it now keeps +0.0355 ns against +0.0040 ns with the
release 1.0 fill. A1's worst path with the fill is its change's path to
``spare_153_0/D`` (+0.1075 ns without fill). The release 1.1 fill adds 18 pF
more than release 1.0's at the slow corner, on nets whose paths had at least
0.8 ns.

Each unit's worst slow-corner setup path in func mode (``unit max`` lines):

.. list-table:: Slow-corner setup by unit (ns), func mode
   :header-rows: 1

   * - unit
     - A0, no fill
     - A0, release 1.0 fill, grounded
     - A0, release 1.1 fill, grounded
     - A1, release 1.1 fill, grounded
   * - feed-forward lanes
     - +0.0499
     - +0.0040
     - +0.0355
     - +0.0324
   * - feedback lanes
     - +0.2564
     - +0.1729
     - +0.2146
     - +0.2129
   * - lane sum
     - +0.5117
     - +0.4427
     - +0.4572
     - +0.4552
   * - recursion loop
     - +0.5483
     - +0.4372
     - +0.4808
     - +0.4828
   * - equalizer, other
     - +0.5698
     - +0.3187
     - +0.3493
     - +0.3233
   * - decoder
     - +0.7543
     - +0.4583
     - +0.3263
     - +0.3572
   * - alignment
     - +0.7054
     - +0.4183
     - +0.3834
     - +0.3822
   * - spare cells (A1's change)
     - (no path)
     - (no path)
     - (no path)
     - +0.0107 (``spare_153_0/D``)

Not done
--------

- The floating fill was not extracted; only the grounded bound was.
- Runs fillu, fillp08, filla08 and filla10 were trials on the routed block
  before the hold ECO, timed at the slow corner in func mode only.
- The release 1.0 fill was timed with grounded fill at the slow and fast
  corners in func mode only.
- The first ``make fill-timing`` of A0 at commit 40277a2 stopped before
  timing, because a second ``make`` (A1's) recorded the stage hashes of
  ``flow/dates.py`` at the same moment and the first read a half-written
  file. It was run again alone. ``flow/dates.py`` does not guard against two
  makes on one build folder.
- The window densities come from the project's own tiling of the GDS
  (``scripts/fill_windows.py``), which places the deck's windows but is not
  the deck; the deck itself passed every window rule.
