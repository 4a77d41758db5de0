Release 1.3: the kit's Liberty revision 0.1.4
=============================================

Releases 1.0 to 1.2 were built and signed off with the standard-cell Liberty
of the flow platform's folder, revision 0.1.3 (June 2025). Release 1.3 reads
the kit's own files (``libs.ref/sg13g2_stdcell/lib``), revision 0.1.4
(November 2025), at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``:

- ``flow/config.mk`` sets ``SLOW_LIB_FILES``, ``TYP_LIB_FILES`` and
  ``FAST_LIB_FILES`` from ``STDCELL_LIB_DIR``, which defaults to the kit's
  folder, with the kit's SRAM views after them. Every stage that the flow
  runs, from synthesis to the hand-off views, and A1's ECO and fill stages,
  read them; ``eco/eco.mk`` (A1's proofs), ``eco/a1_trial_report.tcl`` and
  ``scripts/handoff_readback.tcl`` name the kit's folder too.
- ``signoff/vauxite_common.toml`` lists the three corners, each with the
  kit's file as ``lib``, so both configurations read them. ``signoff
  validate`` accepts both configurations, and the timing scripts of a
  sign-off run read ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/
  sg13g2_stdcell_slow_1p08V_125C.lib`` (``timing/func/slow_1p08V_125C/
  sta.tcl`` of run lib014-rel12).
- The LEFs stay the platform's. ``STDCELL_LIB_DIR`` set to the platform's
  folder times a layout with revision 0.1.3 (``make fill-timing``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
   * - lib014-rel12
     - ``signoff run signoff/vauxite.toml --only timing,power`` with the
       three corners on 0.1.4, on the release 1.2 build (the clean-checkout
       build of commit aa8d71e, run release-1.2); commit ca4e1c3 with the
       corner entries
   * - lib014-base
     - the flow of commit bf9ebe3 (only the Liberty changed) from synthesis
       through the ECO and fill, 8 threads; ``signoff run --only
       timing,power,placement``
   * - eco-trial
     - the release 1.2 layout through an ECO with chain removal and a setup
       repair at the slow corner (a form of ``flow/eco_repair.tcl`` between
       commits 36a2583 and 81859f5), 4 threads; ``signoff run --only timing``
   * - fix-1
     - the flow of commit ca5b87b with the ECO of 81859f5 (data-path slew
       limit, spare-group room, chain removal), from synthesis through the
       fill, 8 threads; the working build that the release run repeats
   * - release-1.3-first
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
       81859f5; A0 signed off, A1 failed the electrical check (below); the
       read-back and ``make checks`` passed, and the run exited with 2
   * - release-1.3
     - the same at commit b1c5629 (runs/signoff_release_1_3.rst)

The misses with revision 0.1.4
------------------------------

Run lib014-rel12 timed the release 1.2 layout with the kit's files:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 136 s
           fail setup/func/slow_1p08V_125C: -0.22088 ns (at least 0), u_eq.g_feedback[5].u_lane.tap_coef[4]$_DFF_PN0_/Q to u_eq.g_feedback[5].u_lane.product[20]$_DFF_PN0_/D; 121 of 14394 endpoints miss, by 3.75 ns in all
   PASS  power        4 of 4 items passed, 504 s
   figures: power_mw=60.395 period_ns=7.147 setup_slack_ns=-0.22088 hold_slack_ns=0.065963 ...

The same layout read +0.0108 ns with revision 0.1.3 (run release-1.2).
Shift mode kept +2.807 ns at the slow corner, and hold +0.066 ns at the fast
corner. ``scripts/path_classes.tcl`` sorts the misses of a layout by class
and gives for each endpoint's worst path the number of repair buffers
(``rebuffer*``) on it, its slowest stage and the slew at the endpoint.

``scripts/path_classes.tcl`` reads a layout with one corner's Liberty, its
parasitics and one mode's constraints (``PATHS_ODB``, ``PATHS_LIBS``,
``PATHS_SPEF``, ``PATHS_SDC``, ``PATHS_SLACK``). The table below comes from
it on each run's layout with that run's sign-off extraction at the slow
corner in func mode.

The flow with only the Liberty changed (run lib014-base) repaired with the
new delays and still missed, in one feedback lane:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 140 s
           fail setup/func/slow_1p08V_125C: -0.242 ns (at least 0), u_eq.g_feedback[7].u_lane.tap_coef[0]$_DFF_PN0_/Q to u_eq.g_feedback[7].u_lane.g_tap[9].value[11]$_DFF_PN0_/D; 175 of 14395 endpoints miss, by 15.49 ns in all
   figures: ... cell_area_um2=9.3935e+05 power_mw=60.316 setup_slack_ns=-0.242 hold_slack_ns=0.071202 ...

Path table
----------

.. list-table::
   :header-rows: 1

   * - class
     - lib014-rel12
     - lib014-base
     - cause, read on the paths
     - fix
     - fix-1, endpoints within 0.15 ns
   * - LMS tap update into the feed-forward tap registers
       (``u_eq.g_feedforward[*].u_lane.g_tap[*].value``)
     - 96 endpoints, worst -0.062 ns, no repair buffer on the paths
     - none
     - The coefficient update is a carry chain of about 25 cells from
       ``tap_coef`` (launched at 2.20 ns on a late free leaf) to the tap
       registers, which sit behind their clock gate and are clocked at
       1.88 ns: 0.32 ns of skew against the path, within the tree's skew
       target, and each cell 3 to 4% slower with 0.1.4.
     - The flow's own repair with the 0.1.4 delays (lib014-base has no miss
       in this class, with nothing else changed).
     - none
   * - LMS tap update into the feedback tap registers
       (``u_eq.g_feedback[*].u_lane.g_tap[*].value``)
     - 23 endpoints, worst -0.160 ns; 18 repair buffers on the worst path
     - 175 endpoints, all in lane 7, worst -0.242 ns; up to 22 repair
       buffers on one path
     - As above, plus chains of single-load ``sg13g2_buf_1`` repair buffers
       (``rebuffer17080`` to ``rebuffer17096`` in release 1.2: 17 in a row,
       2.0 ns) that the setup repair at global routing leaves on the update
       paths. Launch on a late free leaf (2.16 ns), capture on the gated
       branch (1.85 ns) in lane 7.
     - ``flow/eco_repair.tcl`` takes out every chain of four or more
       single-load repair buffers before the hold repair and reroutes the
       joined nets (``ECO_CHAIN_MIN``). On the release 1.2 layout this took
       the class from 23 endpoints at -0.160 ns to 2 at -0.031 ns
       (eco-trial). In fix-1 it took out 14 chains of 139 buffers.
     - none
   * - product registers (``u_eq.g_feedback[*].u_lane.product``)
     - 2 endpoints, worst -0.221 ns
     - none
     - The last stage, an ``sg13g2_xor2_1`` (the library has no larger
       XOR2), drives 67 fF of wire to the register at 0.89 ns of slew: a
       0.80 ns stage and 0.54 ns of setup time. The setup repair's
       rebuffering of such nets failed (RSZ-0075 ``makeBufferedNet failed``
       in eco-trial), and no slew limit below the Liberty's 2.5 ns asked for
       a buffer.
     - The data-path slew limit of 0.50 ns in both modes (specification,
       Clocking, Data-path slew), which the flow's design repair meets with
       buffers from placement on.
     - 6, all product registers of feed-forward lanes 0 and 3, worst
       +0.0376 ns (``u_eq.g_feedforward[0].u_lane.update_product[20]``,
       slowest stage 0.342 ns, 0.233 ns of slew at the register); the
       worst path of the block
   * - long wires behind small drivers (every unit)
     - 4,292 data pins above 0.50 ns and 793 above 0.75 ns at the slow
       corner, worst 1.755 ns (``make data-slew``)
     - not surveyed
     - No data-path slew limit: the Liberty's default of 2.5 ns was the
       only bar.
     - The same limit. In fix-1 the placement's design repair met 1,126
       slew and 1,144 fanout misses with 5,294 buffers in 1,626 nets (3.7%
       of area), against 1,442 buffers in 190 nets in release 1.2.
     - worst data slew 0.491 ns (an SRAM data pin), no pin above 0.50 ns at
       the slow corner in func mode

Revision A1 and the slew limit
------------------------------

A1 adds its two changes through spare cells only, so it can't add a buffer.
In the first clean-checkout run (release-1.3-first, commit 81859f5) A1's
sign-off failed the electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 87 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst spare_097_9/B 0.7253 ns (at most 0.5), spare_097_7/A1 0.7253 ns (at most 0.5)
   SIGNOFF FAIL vauxite_a1 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The comparison of change 1 sat midway between the core's threshold copies
(y about 1,170 um) and the mapper's reliability register (y about 610 um),
so each copy's ``sg13g2_sdfrbpq_1`` drove about 330 um of new wire (0.72 ns
at its taps); ``below6`` spread from one ``sg13g2_mux2_1`` to five gates of
the hold stage (0.70 ns); two gates of change 2's OR tree drove a relay span
of 200 um (0.52 ns). Three changes to ``eco/a1_eco.tcl`` and
``eco/eco.mk``, each tried on the working build fix-1 with ``signoff run
signoff/vauxite_a1.toml --only timing``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - pins over 0.50 ns, worst
     - setup
   * - release-1.3-first
     - relays of single spare inverters every 200 um, change 2 only
     - 31, 0.725 ns
     - +0.0376 ns
   * - pairs at 150 um
     - the comparison beside the reliability register, and each threshold
       bit and ``below6`` through pairs of inverters every 150 um; an
       ``sg13g2_a21oi_1`` or ``sg13g2_nor2_1`` may stand in for an inverter
     - 16, 0.897 ns (stand-ins driving a span)
     - -0.718 ns at the saturation flag's input
   * - single relays at 180 um
     - single relays with the sense restored by one more inverter where it
       turned over; stand-ins only beyond 60 um from a free inverter
     - 12, 0.814 ns (stand-ins)
     - passed
   * - inv_1 only at 150 um (b1c5629)
     - as above, every relay an ``sg13g2_inv_1``, every 150 um
     - 0
     - +0.0377 ns (A1's worst path is A0's)

The last uses 103 spare cells from 45 groups, 56 of them inverters.

What was tried and left out
---------------------------

- Setup repair in the routed-block ECO, at the slow corner on the flow's
  extraction spread by 1.12 as sign-off spreads it, with a margin of
  0.10 ns (eco-trial, on the release 1.2 layout with 0.1.4). It reported
  +0.026 ns at its end, but sign-off read -0.354 ns, worse than the
  -0.221 ns before: the 1,609 rerouted nets came out longer (the first
  stage of the worst path drove 18.3 fF where it had driven 10.7 fF), and
  the repair estimated every net that it changed without wires (EST-0027,
  ``no estimated parasitics. Using wire load models``). The chain removal of
  the same trial is kept, the setup repair is not.
- Keeping the spare flops dont_touch outside the clock tree stage, so that
  the placement's repair can't upsize them in their FIRM groups (a spare
  flop upsized for its scan output under the new slew limit broke
  detailed placement, DPL-0033). Buffering their reset net then failed
  (RSZ-3006, ``Load pin 'spare_075_0/RESET_B' is dont_touch``). Each spare
  group now leaves room after its flop for the widest size of the flop's
  cell (one site, ``flow/spares.tcl``).

What was not checked
--------------------

- The feed-forward and feedback tap registers are clocked behind their
  gates about 0.3 ns before the late free leaves that launch their update
  paths. A useful-skew target for those gated branches (the paths that the
  tap registers launch had at least 1.48 ns of setup slack in lib014-base)
  was worked out but not built in this release; the release closed without
  it, with +0.0376 ns of setup margin.
- Crosstalk delay and noise were not analysed (integration notes, Timing
  libraries and analysis).
- A1 of the release 1.2 build was timed with 0.1.4 as well (``signoff run
  signoff/vauxite_a1.toml --only timing,power``): -0.2208 ns setup, +0.0665 ns
  hold, 60.41 mW. A1 of lib014-base was not built. A1 of release 1.3 is in
  the release record.
