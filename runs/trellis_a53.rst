Trellis code of ATSC A/53
=========================

Release 1.4 decodes the trellis code of ATSC A/53 Part 2. Up to release 1.3,
the specification, the reference model and the RTL used another 4-state
code, so a standard broadcast was decoded wrongly while every comparison
with the model passed.

The miss
--------

In A/53's trellis coder, X1 and the output of the second delay are XORed
into the first delay, whose output is Z0 and feeds the second delay. With
the state (s1, s0) and Z0 = s0:

.. code-block:: text

   A/53:           s0' = s1 xor x1, s1' = s0      z0(n+1) = z0(n-1) xor x1(n)
   releases 1.0 to 1.3:  s1' = s0 xor x1, s0' = s1      z0(n+2) = z0(n) xor x1(n)

One encoder from state 0 with x1 = 0, 1, 1, 0, 1, 0, 1, 1, 1, 0 gives
(Z1, Z0) = 00 10 11 01 11 00 11 11 10 00 with A/53's update, and 00 10 10 ...
with the old one. On the old RTL, the case ``a53`` below (A/53 code,
channels without echo or noise, 64 feedback taps) came out with 93 of its
828 data symbols different from the model's decisions, which equal the
transmitted bits. The posterior means fed back from tap 27 on come from the
same decoder, so the feedback filter was fed wrong means as well. The bench
can't set ``FEEDBACK_TAPS``, so 128 taps was not simulated here.

The old code was in the specification (Decoder: Code, Traceback and
Decisions), in ``model/transmitter.py`` and ``model/decoder.py``, and in
``rtl/decoder_acs.sv`` (predecessors and cosets of each next state) and
``rtl/decoder_traceback.sv`` (previous state in the traceback, x1 and z0 of
the branch). The cases in tests/cases were written by the same model.

The mend
--------

For next state S' = (s1', s0'), the predecessors are P_j = 2 * j + s1'
(j = 0, 1), reached with x1 = s0' xor j and z0 = s1', so with coset
c = 2 * x1 + s1'. One step back from S' with survivor j gives 2 * j + s1'.
Commit afe9fbe changes exactly these in the specification, the model
(encoder state update; decoder cosets, predecessors, traceback and branch
level) and the RTL (``PREDECESSOR_0/1``, ``COSET_0/1``; the traceback chain
``{survivor, s1'}``, ``branch_x1 = s0' ^ survivor`` and the z0 of the mean's
branch). Branch metrics, ties, reliability, the posterior means, the
24-step decisions, the latency of 290 symbols and one symbol per 13 cycles
are unchanged.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - on the old model or RTL
     - on the mended ones
   * - ``make model-test``: ``test_trellis_encoder_a53_example`` (the sequence above) and ``test_trellis_encoder_a53_recursion`` (z0(n+1) = z0(n-1) xor x1(n) over 500 symbols)
     - both fail (old model)
     - 12 passed
   * - bench run ``test=adapt,case=a53``: new case ``a53``, the A/53 code on channels without echo or noise, skew -123; the case writer stops unless the model decides every transmitted bit (828 data symbols, 0 bit errors)
     - BENCH FAIL: 93 of 1664 outputs differ from the model, 125 wrong bits against the transmitted data (old RTL, new cases, ``signoff run --only bench``)
     - BENCH PASS: 0 of 1664 differ, 0 wrong bits
   * - the other bench runs with the regenerated cases
     - ``test=saturation``, ``test=status`` and ``test=adapt`` fail as well (old RTL)
     - ``make function`` PASS: lock, design, bench (10 runs, 31.2 s of simulation), coverage, mutants (the survivor at ``rtl/decoder_traceback.sv:152`` as before); ``make a1-bench`` PASS

Every case was written again by the mended model (``make cases``). Two
cases changed beyond their stimulus and registers:

- ``saturation``: 797 bit errors and 21,258 saturation events (were 811 and
  21,552). The case still saturates every tap.
- ``threshold``: at 14 dB the A/53 code left 4 bit errors, and revision
  A1's decisions equalled A0's, so the case no longer tested A1's gate on
  the decisions. A probe of seeds 19, 20, 26 and 27 at 14, 13 and 12 dB
  (model only) gave, for seed 19 at 13 dB, 36 bit errors in A0 and 49 in A1
  with 20 outputs that differ; the case now runs at 13 dB with seed 19. The
  case writer now also removes an A1 file that no longer differs, which
  would otherwise have stayed stale.

Layout
------

The RTL of A0 changed, so both revisions were laid out again from
synthesis: A0 by the whole flow, and A1 by the same metal-only ECO on the new
A0 database (runs/signoff_release_1_4.rst). Two stages needed a change on
the new layout; the runs are rows of runs/runs.csv.

Routed-block ECO (run release-1.4-first, clean checkout of afe9fbe, stopped).
The ECO started at +0.004 ns of setup slack (slow corner, extraction spread by
1.12) and left one endpoint at -0.199 ns as extracted:
``u_eq.g_feedback[7].u_lane.product[23]``, from ``tap_coef[5]``. Before the
ECO its last stage, an ``sg13g2_nor2_2``, drove 117 fF of wire at a rising
slew of 0.761 ns, over the 0.50 ns data-path limit, with +0.089 ns of slack.
The ECO's slew repair mended the slew with two ``sg13g2_buf_1`` along the wire
(0.57 ns of stage delay), which the ECO session estimated at -0.054 ns. On
the same wires, ``sg13g2_buf_2`` read -0.043 ns, ``sg13g2_buf_4`` +0.061 ns
and ``sg13g2_buf_8`` +0.096 ns. The other 39 buffers of the slew repair had
more than 0.3 ns. Commit 289c60f sizes every buffer of the slew repair on a
path below 0.3 ns (in the session) up to ``sg13g2_buf_8``. On the same
routed database (working build fix-2), the ECO sized these two and left the
block at +0.0221 ns before fill, at ``u_eq.g_feedforward[2].u_lane.lane_sum[27]``,
which had the same slack before the change.

Metal fill (working build fix-2). With the release 1.3 fill rules, the new
layout's fill stage failed the kit's density rules: Metal1 34.95% and Metal2
33.95% (release 1.3: 35.88 and 35.14%). The fill protected 11,736 nets by
setup slack (1,573 of them strong) and 1,814 clock nets. Fill trials on the
same ECO database:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - ft1
     - Metal1 at the kit's 0.42 um spacing, protected nets at 1.0 um and no fill over them
     - 36.98%
     - 33.95%
     - 36.75%
     - 35.12%
     - 45.98%
   * - ft2
     - ft1, strong corridor 2.0 um in place of 3.0 um
     - 37.31%
     - 34.55%
     - 37.36%
     - 35.86%
     - 47.15%
   * - ft3
     - ft1, protection below 0.6 ns in place of 0.8 ns (7,802 nets by slack)
     - 37.14%
     - 34.62%
     - 37.48%
     - 36.34%
     - 46.23%
   * - ft4
     - ft1, the whole die filled, its 10 um margin around the core included
     - 38.65%
     - 35.92%
     - 38.89%
     - 36.74%
     - 47.61%

ft2 and ft3 weaken the protection whose derivation is in ``flow/fill.json``
and still failed Metal2. ft4 keeps the protection, fills the margin that
release 1.3 left empty (2.5% of the die) and passes every rule on the block's
layers (TopMetal1 42.43%). Commit 13f8ec7 takes ft4.

Sign-off of fix-2 with ft4 then failed routing (8 shorts of fill to the
AXI pins ``s_axi_wdata[14]`` to ``[31]`` on Metal2 at the north edge, y =
1288.3 to 1288.5 um) and lvs (2 pin-to-pin shorts through that fill):
density_fill keeps no space from the ports' own pin shapes, which lie in
the margin. Commit 77c16f4 draws every pin into the fill's keep-out, so that
fill keeps 1.0 um from it on its layer. A clean run of 13f8ec7 (run
release-1.4-third) was stopped in detailed routing for that reason. On
fix-2, the keep-out of 77c16f4 stopped at the supply pins on TopMetal1,
whose fill keeps 4.0 um from every shape, more than the pins' 1.0 um;
commit 0b68225 keeps the wider space there, and the clean run of 77c16f4
(release-1.4-fourth) was stopped in synthesis.

Revision A1
-----------

A1's RTL bench passed with the A/53 cases (``make a1-bench`` at afe9fbe).
A1's metal-only ECO was tried on the new A0 database of the working build
fix-2, which equals the release build's A0 (same densities, slack and
clock figures). Each trial ran ``make a1-eco`` and then sign-off's
electrical, antenna and slack checks on A1 (the first one the whole
``signoff run``, stopped in its DRC):

.. list-table::
   :header-rows: 1

   * - trial
     - relays
     - spare cells
     - result
   * - a1-0b68225
     - the script of release 1.3: the free inv_1 nearest each waypoint, waypoints every 150 um along the straight line
     - 123 from 49 groups
     - slack PASS, frozen PASS (9 of 9), layer comparison PASS (14 metal, via and fill layers); electrical FAIL, 15 pins over 0.50 ns on 7 nets (worst 0.727 ns, a hop of 484 um where the inv_1 near the saturation tree had run out); antenna FAIL, one net (ratio 208 on Metal4)
   * - a1-greedy
     - each hop to the free inv_1 within 150 um nearest the target
     - 155 from 61 groups
     - stopped before sign-off: hops of up to 398 um remained
   * - a1-path
     - shortest chain over the free inv_1 and mux2_1 with every hop within 150 um
     - 167 from 60 groups
     - slack FAIL, -3.45 ns on the saturation path (the chains ran long around the macros); electrical FAIL
   * - a1-mux2 (commit 8a6adb2)
     - as a1-0b68225, with a spare mux2_1 (select tied low) where it is 20 um nearer a waypoint than any free inv_1
     - 122 from 41 groups
     - slack PASS (+0.018 ns); electrical FAIL, 6 pins over on 3 nets (worst 0.577 ns: ``select_zero``, a nor2_1, driving 143 um to ``read_data_n``); antenna FAIL, one net (ratio 209 on Metal4, a relay hop of 270 um)
   * - a1-reach (commit 14c6fe4)
     - gates first; then, for every load beyond its driver's reach, the least-delay chain of free inv_1, mux2_1 or nand2_1 with every hop within reach
     - 128 from 53 groups
     - ECO step and an own extraction only: no pin over the slew limit (worst 0.379 ns), no antenna violation; signed off on the release build (below)

The spare groups stand on a grid clear of the macros, two inv_1 and one
mux2_1 to a group. The change's threshold copies stand by the AXI registers,
about 1,300 um (x plus y) from the mapper's reliability registers that they
are compared with, and the flag's clear strobe and read data are as far from
the saturation tree's end. With relays chosen as the trials above chose them,
the relays took the spares by the registers that the change's gates needed,
so some gates sat up to 143 um from the gate that fed them, and relays near
a waypoint ran out, so some hops were long.

Commit 14c6fe4 changes the order and the choice of relays in
``eco/a1_eco.tcl``:

- the gates of the change are placed first, each on the free spare nearest
  its registers, counting as extra distance twice the excess (up to 150 um)
  over the reach of each input's driver, so that a gate stands by the gate
  that feeds it where a spare there is free;
- each driver has a reach, x plus y from driver to load, set from the slews
  of trial a1-mux2: inv_1 260 um, mux2_1 240 um, nand2_1 170 um, nor2_1
  140 um, xor2_1 110 um, a21oi_1 100 um, a spare or A0 flop 200 um;
- every load beyond its driver's reach then gets a chain of relays of its
  own sense: free inv_1, mux2_1 with the select tied low, or nand2_1 with
  both inputs on the net, found as the chain with the least estimated delay
  in which every hop is within its driver's reach; the weakest drivers take
  their relays first, then the longest wires, and a load takes the nearest
  relay that already carries its source's net where one is within reach.

The trial a1-reach ran only the ECO step of that script on fix-2's A0
database and an own extraction with sign-off's extraction rules at the slow
corner (no fill, as sign-off): 128 spare cells from 53 groups, 20 loads
relayed, no antenna violation, no pin over the slew limit, the change's
worst slew 0.379 ns (``join4``, a nor2_1 driving 137 um).

On the release build (run release-1.4-a1: the build of run release-1.4,
with the checkout moved to commit 14c6fe4, whose changes from 0b68225 are
``eco/a1_eco.tcl``, ``eco/eco.mk`` and documents), ``make handoff-a1`` built
A1 with the same 128 spare cells, and A1 passed sign-off:

.. code-block:: text

   A1: 20 loads beyond their driver's reach relayed
   A1: 128 spare cells from 53 groups
   A1: instances added, removed, moved or resized: 0
   A1: antenna violations: 0
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   handoff-readback: PASS, corners slow typ fast of build/handoff/a1

In that sign-off, the change's worst setup path at the slow corner ends at
``u_eq.u_loop.fed_back[4]`` from ``copy_threshold[0]`` with +0.863 ns, the
flag's input has +2.055 ns and the read data +3.162 ns; the change's worst
hold at the fast corner is +0.202 ns (``fed_back[6]`` from the mapper's
mean). A1's worst paths over the whole block are A0's (setup +0.0195 ns at
``lane_sum[27]``, hold +0.0873 ns).

A clean ``make signoff`` of commit 14c6fe4 (run release-1.4-full,
runs/signoff_release_1_4.rst) then signed off both revisions in one run,
with the same figures.
