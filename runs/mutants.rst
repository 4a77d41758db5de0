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
read still sees the old value. Before the next read reaches a port, the trace
marked ``trace_last`` among phases 12 and 0 to 6 rewrites ``decision_branch``
from signals that the mutant does not touch. No port sequence was found that
shows the mutant in functional mode, so no bench test can catch it. This rests
on reading the RTL, not on a proof. In a scanned netlist the flop can be
shifted out, which the bench does not exercise.
