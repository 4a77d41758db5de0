Design review
=============

The architecture plan was reviewed before design work began, by reviewers who
had only the requirements and the plan. A second review of the plan later
added cases 11 to 15. Case 16 was found on the final layout. Cases 17 to 22
come from a review of the clock tree plan of release 1.2, against the
requirements and the plan's Clocking section, worked on the Liberty and on a
trial tree at the clock tree stage. Each row gives the failing case as it was
shown, its severity, the fix, and the test or run that covers it. The bench runs named
here are those of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A decoder mean for symbol n reached feedback position 27 only 11 to 22
       cycles after y(n+24), and tap 2 was loaded before the mapper had its
       value, because the next sweep started before y(n) left the mapper.
     - serious
     - P(m) is due only at the final subtraction. The slot timing is fixed in
       the specification, feedback lanes sweep in descending tap order
       (tap 27 in cycle 10 of lane 6), y goes straight to the decoder, and
       the decoder has 21 cycles from the strobe of y(n+24) to the line shift.
     - bench ``adapt`` and ``workload``: every feedback coefficient beyond
       tap 26 is compared with the model, which uses the means at position 27
   * - 2
     - Branch A tap 24 while adapting: the sample it used has moved 4 T/2
       positions down, out of the lane's data mux, and taps 25 and 26 would
       pick up decoder means in place of the mapper values they used.
     - serious
     - A second data mux per lane for the update operand. It selects two
       cycles ahead and reads the line before the slot's shift in cycles 0
       and 1, so each branch line carries 2 tail positions, and only tap 26
       keeps a copy of the mapper value it used.
     - bench ``adapt``: every coefficient compared with the model after
       adaptation with all three step sizes non-zero
   * - 3
     - ``axi_rst_n`` falling at an arbitrary point of a ``clk`` cycle changed
       register fields between core edges and could leave a mixed SKEW value
       or a metastable clock-gate enable.
     - serious
     - Each reset is asserted and released through its synchronizer in its
       own domain. Only ``test_mode`` bypasses the synchronizers. Minimum
       lengths are in the interface description.
     - bench ``resets``
   * - 4
     - A1 change 1 through spare cells spread about 120 um apart needed 3.1
       to 3.9 ns against a 2 ns reserve.
     - serious
     - A0 has a logic-free hold stage after the mapper with at least 4.5 ns
       of setup slack. The core's copy of the threshold sits beside the
       mapper, with extra spare groups there. The change is tried as an ECO
       on the routed A0 database.
     - trial ECO run (runs/a1_trial_eco.rst): 30 spare gates in 6 groups,
       3.05 ns of setup slack left in the hold stage at the slow corner;
       the A1 ECO (runs/a1_eco.rst) met setup in sign-off
   * - 5
     - A stage designed to 6.6 ns arrived at 7.4 ns because the scan flop's
       clock-to-output and setup were not counted.
     - serious
     - The logic budget between flops is 5.8 ns.
     - placed timing at the slow corner (-0.311 ns) and sign-off setup on
       the routed layout (+0.056 ns)
   * - 6
     - An event on the core edge that loads a STATUS read was cleared unread.
     - minor
     - Superseded by case 15.
     - bench ``status``
   * - 7
     - A COEF_DATA read right after a COEF_INDEX write returned the old tap
       in 7 of 13 phases, tap 1 never appeared on a lane mux, and a read
       during core reset waited for ever.
     - minor
     - The read waits for a snapshot taken after the last index write, tap 1
       is captured from the recursion, and a read during core reset returns
       0 at once.
     - bench ``adapt``: every tap read in each of the 13 slot phases, index
       write and data read on the same edge, reads during core reset
   * - 8
     - At a skew of 255 symbols the write of symbol w+1 landed on the word
       that the read of w-255 still needed.
     - minor
     - The skew is limited to 500 T/2 samples (250 symbols). Beyond it the
       aligner sets overflow and does not align.
     - bench ``skew`` at 0, 500 and 501 samples, odd and negative skews,
       and ``skew +change`` for a change in mid-stream
   * - 9
     - 145 spare groups of 165 um2 came to 3.03% of the cell area.
     - minor
     - Distance is measured centre to centre, the group is 152 um2, and
       about 140 groups give 2.7%.
     - spare-cell check on the placed design
   * - 10
     - The macros' input hold times of 0.8 to 1.4 ns at the slow corner were
       not budgeted.
     - minor
     - About 300 delay cells are budgeted along the macro pin edges.
     - hold at the slow and fast corners in sign-off: the hold ECO on the
       routed block mends the SRAM inputs that missed by up to 16 ps; worst
       hold +0.063 ns at the fast corner in both revisions (run release-1.0)
   * - 11
     - In slot 0 of a field the slot count selects decoder 0, but the symbol
       288 slots earlier belongs to decoder 4, because a field is 4 modulo
       12. The last 288 symbols of each field were traced through another
       decoder's survivors.
     - serious
     - The decoder index is carried in each symbol's tag and stored with it
       in the soft-input ring. The means and the traceback use the stored
       index, never the current slot's.
     - bench ``sync`` (short fields that cross several field boundaries,
       bit-exact against the model)
   * - 12
     - With ``s_axi_rready`` registered before use, a master that holds it
       high saw ``rvalid`` for a second cycle and took two responses for one
       read. ``s_axi_bready`` had the same fault.
     - serious
     - ``s_axi_rready`` and ``s_axi_bready`` drive the next state of the
       response flops directly. The 7.2 ns input budget leaves about 6.5 ns
       for it.
     - bench ``registers``, with ``rready`` held high and with it dropped
   * - 13
     - A COEF_DATA read with COEF_INDEX = 200 never got a snapshot, so
       ``rvalid`` never rose and the bus hung.
     - serious
     - An index without a coefficient (48 + ``FEEDBACK_TAPS`` and above)
       returns 0 at once.
     - bench ``registers`` at the first invalid index and at 255
   * - 14
     - A channel with a strong echo one symbol late saturated feedback tap 1,
       which has no lane, so the A1 flag built from the 12 lane pulses never
       rose.
     - serious
     - Tap 1 has its own saturation pulse in A0, kept for A1, which ORs it
       with the pulses of every lane (11 pulses at 64 feedback taps).
     - bench ``saturation`` (tap 1 alone), in A0 and in A1 mode; A1 sign-off
       (runs/a1_eco.rst)
   * - 15
     - A flag already 1 and read as 1 was cleared by the read's later clear
       although a second event had come after the read's sample.
     - serious
     - Each sticky flag is cleared on the same ``clk`` edge that loads it
       into the read data, and an event on that edge wins.
     - bench ``status``, events in every cycle around a read
   * - 16
     - The block's GDS had no metal fill. Metal4 was 10% and Metal5 5% dense
       against the kit's minimum of 35%, and the chip can't fill inside the
       block, whose abstract obstructs those layers.
     - serious
     - A fill stage on the repaired database draws fill on Metal1 to Metal5
       and TopMetal1, and A1 refills Metal1 to Metal5 after its change. In
       release 1.0 it kept 1.0 um from every wire, and Metal2 to Metal4 stayed
       below 35% with 800 um windows of Metal2 and Metal3 below 25%. Release
       1.1 fills Metal2 to Metal4 at the kit's spacing and width, and keeps
       the wide spacing, and no fill above or below, only on the nets below
       0.8 ns of setup slack and on the clock nets; the nets below 0.3 ns keep
       fill 3.0 um away on Metal1 to Metal5. The fill stage fails when
       a density rule of Metal1 to Metal5 or TopMetal1 breaks; every such
       rule passes in both revisions, and setup and hold stay positive with
       the fill taken as grounded.
     - runs/fill.rst (release 1.0), runs/fill_1_1.rst (release 1.1 fill,
       ``make fill-timing``), run release-1.1 (both revisions, clean
       checkout)
   * - 17
     - The root driver's trunk from the ``clk`` pin to the tree's root runs
       922 um without a repeater. At the platform's clock wire estimate
       (2.49 ohm/um) its end reads 0.285 ns of slew at the slow corner, 15 ps
       under the 0.30 ns limit before routing.
     - serious
     - No repeater. The plan sizes with the extraction rules' 0.44 ohm/um,
       the value that matched the routed release 1.1 tree, and states it; at
       that value the trunk's end is near 0.07 ns. The clock slew check
       measures the routed, extracted trunk at every corner and mode.
     - ``make checks`` (clock-slew) on the final layouts, run release-1.2
   * - 18
     - The skew target of 0.40 ns counted the free leaves' spread and a
       branch's residue but not the spread inside a gated branch, which is
       balanced on its mean. The trial read 0.417 ns at 2.49 ohm/um (0.347 ns
       at 0.44 ohm/um).
     - moderate
     - The target is 0.45 ns, with half the widest branch's spread (0.05 ns)
       and 0.04 ns for routing added. ``make checks`` (targets) now judges the
       skew within each tree against the plan.
     - ``make checks`` (targets, with a late register as its bad input), run
       release-1.2
   * - 19
     - The ``axi_clk`` delay chain balances mean arrivals once, and the block's
       constraints give ``axi_clk`` no latency from the chip's divider. A
       divider flop ahead of the pin would add 0.34 to 0.43 ns at the slow
       corner and put the trees out of balance.
     - moderate
     - The plan states that both clocks must reach their pins in phase, as
       the integration notes require of the chip. The balance is measured
       again on the extracted final layout of both revisions, and crossing
       paths are timed by sign-off at every corner.
     - ``make checks`` (targets), sign-off timing, run release-1.2
   * - 20
     - SRAM inputs need up to 0.98 ns of hold at the slow corner (0.34 ns
       fast). With the SRAM clock at the leaf level, 176 of 268 SRAM inputs
       failed hold in the trial before repair, and a full leaf had no room
       for a two-port macro's two clock pins.
     - moderate
     - Where the leaf of a macro's interface registers is full, the macro
       gets a leaf buffer of its own fed from the net above that leaf, so the
       fanout limit holds. The hold misses are left to the repair after the
       tree, which added 230 hold buffers in all (277 in release 1.1). The
       suggested earlier tap for the SRAM clocks, about 0.6 ns ahead of the
       interface leaves, was not tried in this release.
     - sign-off hold at slow and fast, run release-1.2
   * - 21
     - The plan's 5.8 ns for a flop-to-flop stage left out the skew between
       the two registers and the derate on their unshared clock paths.
     - moderate
     - The stage budget is 5.3 ns, with up to 0.45 ns of skew and 0.12 ns of
       clock-path derate.
     - sign-off setup at the slow corner, run release-1.2
   * - 22
     - The area saving used 1,930 buffers of 45.36 um2 (87,500 um2) where the
       plan wrote 95,000 um2, and left out the hold buffers.
     - minor
     - The figure is the release 1.1 clock network's measured 94,942 um2 of
       buffers and inverters (``make clock-report``), and the hold buffers
       are counted.
     - ``make clock-report`` and ``make checks`` (targets, utilization), run
       release-1.2
