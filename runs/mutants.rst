Mutant survivors
================

The ``mutants`` check of the first landing with a passing bench left three
survivors. Two now fail the bench, and one is still listed.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``rtl/mac_lane.sv:105``, ``update_due`` stuck at 1 in the tap 2 clock
       gate enable of feed-forward lane 0
     - caught by ``adapt``: the new case ``frozen`` runs with adaptation
       off, so the coefficients must keep their reset values
   * - ``rtl/branch_align.sv:310``, bit 7 of the wrapped skew difference
       stuck at 1
     - caught by ``skew``: the new case ``skewwrap`` (skew -450, preamble
       1300) takes the wrap branch with bit 7 at 0
   * - ``rtl/decoder_traceback.sv:152``, ``trace_active`` condition stuck
       at 1
     - survives; see below

After the new cases, the run in the working checkout caught 29 of 30 mutants
over all modules and 20 of 20 in control logic. The clean-checkout sign-off
run passed ``mutants`` in both revisions with the same survivor.

The surviving mutant adds ``trace_active`` in the trace cycles at slot phases
8, 9 and 10 only, because phases 10 and 11 take the other branch of line 152.
``trace_active`` feeds the mean registers, which load only at phases 11 and
12 where both versions agree, and ``decision_branch``. That register is read
only at phase 8, on the same edge as the mutant's first extra write, so the
read still sees the old value. Before the next read, the trace marked
``trace_last`` rewrites ``decision_branch`` from signals that the mutant does
not touch.

Proof of the survivor
---------------------

``sh tests/formal/run_mutant.sh`` turns this reading into a proof. It
generates the mutant from the committed RTL (``mutate_traceback.sh``, which
checks that exactly the intended line changes) and runs SymbiYosys on two
miters. ``decoder_miter`` holds two copies of ``trellis_decoder``, one with
the mutated traceback, each with its ``decision_output``, driven by the real
slot timer. The equalizer's strobe, samples and tags and the read data of all
four macros are free inputs, shared by both copies, and reset is free after
the first cycle. The script first checks that no path leads from
``trace_active`` to a macro pin, so that both copies write the same memory
contents, and then deletes the macros.

.. list-table::
   :header-rows: 1

   * - task
     - mutant
     - engine
     - expected
     - result
   * - ``block``, back-end ports, strobe only in phase 4 and possibly missing
     - stuck at 1
     - smtbmc z3, k-induction, depth 16
     - PASS
     - PASS
   * - ``ports``, every decoder output, strobe in every slot
     - stuck at 1
     - smtbmc z3, k-induction, depth 16
     - PASS
     - PASS
   * - ``block_stuck0``, fixed stimulus
     - stuck at 0
     - abc bmc3, depth 3800
     - FAIL
     - FAIL at step 3767
   * - ``ports_stuck0``, fixed stimulus, no invariants
     - stuck at 0
     - abc bmc3, depth 3800
     - FAIL
     - FAIL at step 3768
   * - ``traceback``, module ports only
     - stuck at 1
     - smtbmc z3, BMC, depth 40
     - FAIL
     - FAIL at step 24
   * - ``traceback_stuck0``, module ports only
     - stuck at 0
     - smtbmc z3, BMC, depth 40
     - FAIL
     - FAIL at step 16

The results above come from one run of the script in the working checkout
at the commit that added it (13 min 32 s, one solver at a time). The script
was run again on the decoder of the A/53 trellis code (commit afe9fbe,
1,008 s): every task gave the same result, at the same steps (3767, 3768,
24 and 16). The two
PASS results are unbounded, so the survivor is equivalent at the
decoder's and the back end's ports in functional mode, and no bench test can
catch it. The stuck-at-0 mutant, which does change the ports, fails the same
miter, which shows that the proof can fail. The mutant is visible at the
traceback module's own ports (``decision_branch`` is 2 instead of 0 for three
cycles after phase 8 of a slot without a new decision request), which is why
sign-off's mutation run, which compares at the block's ports through the
bench, keeps it as a survivor.

Induction closes only with strengthening assertions in the miter, each of
which is proved too: the slot phase stays in 0 to 12, every register outside
the cone of ``trace_active`` is equal in both copies, the cone registers read
outside phase 8 are equal, and an emitted decision with data always has a
traced branch.

The proof leaves out these cases:

- scan mode, in which the flop is shifted out (the miters model functional
  mode only),
- out-of-range decoder indices 12 to 15, whose array reads are tied to zero in
  both copies (``setundef -zero``), because the equalizer's tag counter gives
  only 0 to 11,
- a missing strobe with ``decision_bits`` compared in every cycle, where the
  difference can appear on ``decision_bits`` while ``decision_strobe`` is low
  (``decision_output`` ignores the bits then).

The design's own assertions are removed from the miters, because with free
inputs ``metric_bound`` in ``decoder_acs`` fails at step 10. A separate BMC
run on one decoder traced that failure to equalizer strobes in phases 5, 6
and 7, which reload the soft input while the add-compare-select pipeline
still works on the previous one. The equalizer raises its strobe only in
phase 4 (the strobe register is set from phase 3), and the decoder's own
``strobe_phase`` assertion states the same, so the block can't do this. With
the strobe held to phase 4, that BMC run was clean to depth 23 and stopped
by its 25-minute limit, so ``metric_bound`` is not proved for the block, and
k-induction was not run. These exploratory runs are not part of
``run_mutant.sh``.

The mutants check of the clean-checkout run ``release-1.0`` still lists the
survivor, in both revisions, since sign-off's mutation run does not read
this proof.
