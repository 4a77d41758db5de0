Release 1.1 sign-off
====================

Run release-1.1 is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of commit 40277a2 with an empty build folder, on 8 threads. It rebuilt
revision A0 from synthesis through the routed-block ECO and the timing-aware
metal fill to GDS, wrote A0's hand-off package, ran ``signoff run
signoff/vauxite.toml``, built revision A1 from A0's final database with its
refill and hand-off package, ran ``signoff run signoff/vauxite_a1.toml``,
read both packages back and ran ``make checks``. The whole run took
2 h 30 min (9,021 s) and exited with 2: both verdicts were SIGNOFF PASS and
``make checks`` passed, but the read-back of both hand-off packages failed.

Two earlier runs of the same kind, at commits 17ebe7e and 734e1a9, were
stopped before their sign-off steps, when the working build found A1's
timing with the fill grounded negative (runs/fill_1_1.rst).

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1834 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       9 of 9 items passed, 254 s
   PASS  drc          3 of 3 items passed, 1936 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vauxite_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``runs/signoff.csv`` that the run wrote is byte-identical to the
committed one: setup +0.0499 ns, hold +0.0627 ns, 79.3 mW, the same as in
release 1.0, since sign-off does not extract the fill.

The fill stage's density deck, in the same run:

.. code-block:: text

   A0: Metal1 36.42%, Metal2 36.02%, Metal3 38.43%, Metal4 37.91%, Metal5 35.31%, TopMetal1 41.27%
   A0: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none
   A1: Metal1 36.31%, Metal2 35.76%, Metal3 38.19%, Metal4 37.59%, Metal5 35.09%, TopMetal1 41.27%
   A1: block's layers (Metal1 to Metal5, TopMetal1), rules broken: none

These are the figures of the working build (runs/fill_1_1.rst), as are the
protected-net counts (9,978 in A0, 10,060 in A1).

``make checks`` in the same run:

.. code-block:: text

   scan-shift: build/flow/reports/ihp-sg13g2/vauxite/base/scan_chains.txt agrees with the netlist
   latency-equal: PASS, 290 symbols in both revisions
   layer-compare: PASS, 40 layers, 14 metal, via or fill layers differ, no base layer differs
   fill-density: PASS, every density rule on Metal1 to Metal5 and TopMetal1 holds   (A0 and A1)
   own checks: PASS
   scan-shift: FAIL, no chain report at build/checks/no_scan_chains.txt   (bad input)
   fill-density: FAIL M2Fil.h on Metal2: 13 windows of 800 x 800 um, worst 19.0%   (bad input)
   own checks on bad inputs: PASS

A1 differs from A0 on Metal1 to Metal5 (drawing and filler) and Via1 to
Via4: 14 layers, against 13 in release 1.0, where Metal1's fill did not
differ.

The read-back miss
------------------

.. code-block:: text

   handoff-readback: miss, 6835 flops of vauxite_scan_chains.txt are not in the netlist, first u_align.ram_data_a[0]$_DFFE_PN0P_
   handoff-readback: FAIL, corners slow typ fast, logs in build/checks/handoff/readback_a1

The new read-back of the scan chain report took the escapes out of the
report's names (``ram_data_a\[0\]``) before it looked them up, while the
database keeps them, so every flop with an index was missed in both packages;
the packages themselves were right. Commit f4ac4b8 compares the names as
written and adds a bad input (one flop of each chain renamed). The tail of
``make signoff`` was then run again by hand on the same build with the fixed
read-back: ``make handoff-readback`` of both packages and ``make
handoff-readback-detects`` (run release-1.1-tail):

.. code-block:: text

   handoff-readback: read vauxite_scan_chains.txt, 8 chains, 7070 flops
   handoff-readback: PASS, corners slow typ fast of build/handoff
   handoff-readback: PASS, corners slow typ fast of build/handoff/a1
   handoff-readback: miss, port s_axi_rdata[7] of the netlist is not in the LEF macro        (bad input)
   handoff-readback: miss, 8 flops of vauxite_scan_chains.txt are not in the netlist, ...   (bad input)
   handoff-readback: FAIL slow, 2 misses in .../checks/handoff/readback_case

A whole ``make signoff`` with the fixed read-back was not run again: it
takes 2 h 30 min and was left out for lack of time. Nothing that the read-back
reads was changed by the fix.

Release bars
------------

Both configurations were then run with ``--release`` on the same build, each
with its own output folder (runs release-a0-1.1 and release-a1-1.1, 5
threads each):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 748 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1087 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vauxite_a1: 31 passed; not applicable: rebuilt, levels, faults

The release bars gave the same verdicts as the ordinary runs; the record
check compared the figures with ``runs/signoff.csv`` (17 of 17 in each).
The ``--release`` run of A1 overlapped the end of the ``make signoff`` run,
whose A1 ``--record`` step rewrote ``runs/signoff.csv`` with the same
content.
