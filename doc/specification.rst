Vauxite-TEQ specification
=========================

Vauxite-TEQ equalizes the two antenna branches of an 8-VSB receiver and decodes
the twelve interleaved trellis codes. The branches are aligned on segment sync,
filtered by two 24-tap fractionally spaced feed-forward filters, summed, and a
feedback filter of ``FEEDBACK_TAPS`` symbol-spaced taps is subtracted. The
nearest 26 feedback taps take the equalizer's own soft symbol means. Older taps
take posterior means from the trellis decoder. One LMS error adapts all
coefficients. Decisions leave at a fixed latency of L = 290 symbols after the
equalizer output.

The block runs on one core clock ``clk`` of 139.91 MHz, which is 13 times the
10.762 Mbaud symbol rate. Every unit handles one symbol in each slot of 13
cycles, so the throughput is one symbol per 13 cycles for any
``FEEDBACK_TAPS`` (64 to 128 are accepted; the block is built with 64). The
register file runs on ``axi_clk``, the core clock divided by 2 outside the
block.

This document defines the function bit-exactly. The reference model in
``model/`` follows it, and the testbench compares the RTL with the model.

The RTL of revision A0 is frozen at commit ccf1097. After that commit an RTL
change needs a reason from a report, a review or a failing test.

Number formats
--------------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity). ``sat_N(v)`` clamps
v to the signed N-bit range.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - input sample x
     - 10 bits
     - 32 per symbol level (level +7 is 224)
   * - equalizer output y
     - 12 bits
     - 64 per level
   * - soft mean d, posterior mean
     - 8 bits
     - 16 per level (level +7 is 112)
   * - reliability r
     - 6 bits, unsigned
     - 0 to 63
   * - coefficient register c
     - 20 bits
     - 1.0 is 2^18
   * - coefficient used by the filter
     - 16 bits
     - c >>> 4, so 1.0 is 2^14
   * - error e
     - 12 bits
     - 64 per level, clamped to -2047 to +2047
   * - decoder input q
     - 8 bits
     - 8 per level

Symbol levels are the odd integers -7 to +7.

Symbol stream and tags
----------------------

The branch aligner delivers one aligned word per slot. Word j holds two T/2
samples of each branch, the on-time sample first: ``xA[2j]``, ``xA[2j+1]``,
``xB[2j]``, ``xB[2j+1]``. A word can be empty (no symbol in that slot). Empty
words carry zero samples.

Every word also carries a tag, derived from branch A's sync flags as described
under Branch alignment:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - valid
     - the word holds an aligned symbol (0 for an empty word)
   * - locked
     - a field sync has been seen on branch A, so the fields below are known
   * - position p
     - 0 to 831, the symbol's place in its segment (0 to 3 are the segment sync)
   * - field segment
     - the symbol lies in the field sync segment
   * - decoder k
     - (4 * (segment number mod 3) + p) mod 12, where the field sync segment is segment 0

From the tag follow the symbol classes used below:

* A sync symbol is a valid word with p < 4, locked or not. Its known level is
  +5, -5, -5, +5 for p = 0 to 3.
* A data symbol is valid, locked, not in the field sync segment, and has p >= 4.
  It belongs to decoder k.
* Every other valid symbol (the rest of the field sync segment, or any symbol
  before lock) is a plain symbol. It is equalized but not decoded.

The decoder index equals the symbol's count within the field, modulo 12,
because a segment of 832 symbols is 4 modulo 12. Data symbols of each decoder
are therefore 12 slots apart except where a sync symbol takes the slot. The
count restarts in every field and a field (313 segments) is 4 modulo 12, so
the decoder of a symbol is carried with the symbol in its tag and never
derived from the current slot. Across the field sync segment (832 symbols,
longer than any look-back in the decoder) no decoder makes a step.

Equalizer
---------

Let m index the equalizer outputs. y(m) is the estimate of the symbol of word
m. The feed-forward line holds the samples of words up to m+4, so the filter
has 9 T/2 taps of look-ahead:

.. code-block:: text

   F(m) = sum over p = 0..23 of  cA16[p] * xA[2m+9-p]  +  cB16[p] * xB[2m+9-p]
   B(m) = sum over k = 1..K  of  b16[k]  * 2*f(m-k)
   y(m) = sat_12((F(m) - B(m) + 4096) >>> 13)

where ``c16 = c >>> 4`` for each coefficient register, K is
``FEEDBACK_TAPS``, and f(i) is the fed-back value of symbol i (defined below).

The equalizer runs in every slot. Empty words carry zero samples, and an
output whose word is empty is not decoded, adapts nothing and is not counted
in ERROR_POWER. Before the first aligned word every line holds 0, because
y = 0 lies on a decision boundary and its soft mean is 0. The first four
outputs after alignment belong to empty words but already see the new
samples through the look-ahead, so their soft means enter the feedback line.

Initial coefficients (after core reset): cA[9] = cB[9] = 131072 (0.5), every
other coefficient 0.

Tap 1 of the feedback filter (b[1]) has its own multiplier in the recursion.
Taps 0 to 23 of each branch and feedback taps 2 to K are shared over the lanes.

Soft mapper
~~~~~~~~~~~

The soft mapper turns y into a soft mean d and a reliability r. With the
MAPPER slope S (4 bits):

.. code-block:: text

   h = clamp(2 * floor(y / 128) + 1, -7, +7)        nearest level
   t = y - 64 * h
   if |h| == 7 and t * h > 0:                       beyond an outer level
       g = 0, r = 63
   else:
       a = min(|t|, 64)
       g = max(0, 16 - (((64 - a) * S) >> 3))
       r = min(63, 64 - a)
   d = min(127, 16 * h + (t >= 0 ? g : -g))

The limit at 127 acts only at y = 448 with a slope of 0, where d would be
128 and leave the 8-bit range.

For a sync symbol the mapper gives the known level instead: d = 16 times the
known level (+80 or -80) and r = 63.

Fed-back value
~~~~~~~~~~~~~~

The mapper's d is registered and passes an otherwise empty hold stage, whose
output s(m) is the value fed back for tap 1 and entered into the feedback line.
In revision A0, s(m) = d(m). In revision A1, s(m) = 0 when r(m) is below the
MAPPER threshold (6 bits) and d(m) otherwise. The threshold and the comparison
belong to A1 only. A0 stores the threshold in MAPPER and in the core's settings
copy but does not use it.

The fed-back value f(i) used by feedback tap k for output m (i = m - k) is:

* for k <= 26: s(i).
* for k >= 27: the decoder's posterior mean of symbol i when the decoder gives
  one (see Decoder, Posterior means), else s(i).

The posterior mean of symbol i is taken once, when it enters position 27, and
then moves along the line.

Error and adaptation
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   e(m) = clamp(4 * d(m) - y(m), -2047, +2047)

The error uses the mapper's d, not the gated s of revision A1.

For a valid symbol m with adaptation on (the settings of symbol m, see
Settings), the update due to e(m) is applied after output m+2 and before
output m+3, so output m+3 is the first to use it:

.. code-block:: text

   cA[p] += round(e(m) * xA[2m+9-p], step_a)          p = 0..23
   cB[p] += round(e(m) * xB[2m+9-p], step_b)
   b[k]  += round((-e(m)) * 2*f(m-k), step_feedback)  k = 1..K

   round(v, n) = (v + 2^(n-1)) >>> n  for n > 0,  v  for n = 0

Each update uses exactly the data value that the tap multiplied for y(m). The
update is rounded to nearest. A plain arithmetic shift would lower every
coefficient by half an LSB on average at each update, and over a field that
bias moves the coefficients along a direction that the error does not pull
back (feed-forward post-cursor taps against the near feedback taps), until the
decisions fail. The result is clamped to the 20-bit range. A clamp is a saturation event of that
coefficient (used by revision A1's STATUS flag). Every tap, tap 1 included,
can saturate.

Error power
~~~~~~~~~~~

For each valid symbol, ERROR_POWER P (24 bits, unsigned) is updated with
that symbol's error:

.. code-block:: text

   P = min(2^24 - 1, P - (P >> 6) + ((e * e) >> 4))

Decoder
-------

Code
~~~~

The transmitter has the structure of the 8-VSB trellis coder of ATSC A/53
Part 2 (section on the trellis coder): twelve interleaved encoders, a precoder
on X2, an uncoded Z1 = X1, a 4-state code that gives Z0, and the mapping
level = 2 * (4 * Z2 + 2 * Z1 + Z0) - 7. In the 4-state code, s0 is the delay
that the XOR of X1 feeds and gives Z0, and s1 is the delay that s0 feeds, so
that z0(n+1) = z0(n-1) xor x1(n) within one encoder. The exact state update is
the following. Encoder k keeps a state (s1, s0) and a precoder bit. For a data
symbol of encoder k with input bits (x2, x1):

.. code-block:: text

   z2 = x2 xor previous z2 of encoder k       precoder
   z1 = x1
   z0 = s0
   next state: s0 = s1 xor x1, s1 = s0

States are numbered S = 2 * s1 + s0. All encoder states and precoder bits start
at 0. The encoders keep their state over sync symbols and the field sync
segment.

Each next state S' = (s1', s0') has two predecessors, P_j = 2 * j + s1' for
j = 0, 1, reached with x1 = s0' xor j and z0 = s1', so with coset
c = 2 * x1 + s1'. Coset c holds the levels 2c - 7 (z2 = 0) and 2c + 1 (z2 = 1).

Branch metrics
~~~~~~~~~~~~~~

For each data symbol, with q = sat_8(y >>> 3):

.. code-block:: text

   for coset c = 0..3:
       d0 = |q - 8 * (2c - 7)|,  d1 = |q - 8 * (2c + 1)|
       bm[c] = min(d0, d1)
       z2[c] = (d1 < d0)
       par[c] = min(255, |d0 - d1|)

Add-compare-select
~~~~~~~~~~~~~~~~~~

Decoder k keeps four path metrics PM[S] (10 bits, unsigned, reset 0). A data
symbol of decoder k makes one step:

.. code-block:: text

   for S' = 0..3:
       cand[j] = PM[P_j] + bm[c_j]              j = 0, 1
       j* = (cand[1] < cand[0]) ? 1 : 0
       new[S'] = cand[j*]
       survivor[S'] = (j*, z2[c_j*])
       rel[S'] = min(255, |cand[0] - cand[1]|, par[c_j*])
   PM[S'] = min(1023, new[S'] - min over S' of new)

The survivor and rel of each state are kept for the step. The steps of a
decoder are numbered; step(n) is the step made by data symbol n.

Traceback
~~~~~~~~~

The best state of a decoder is the state with the smallest path metric after
its latest step (the lowest index on a tie). Tracing back one step from state
S' at a step with survivor (j, z2) gives the state 2 * j + s1' before that
step. The branch of a step at state S' gives x1 = s0' xor j, z0 = s1',
z1 = x1 and the level 2 * (4 * z2 + 2 * z1 + z0) - 7.

To find the branch of data symbol n (decoder k): start at decoder k's best
state, trace back through the steps that decoder k made after step(n), which
gives the state S_n after step(n), and take the survivor of step(n) at S_n.

Posterior means
~~~~~~~~~~~~~~~

After the output y(n+24) has been handled by the decoder (its step made if it
is a data symbol), the decoder gives a posterior mean for symbol n if n is a
data symbol and its decoder has made one or two steps after step(n). It finds
the branch of n as above, takes rel(n) = rel of step(n) at S_n, and gives:

.. code-block:: text

   mean = (16 * level * min(rel(n), 32)) >>> 5

Otherwise (n not a data symbol, or no step after step(n)) the decoder gives no
mean and the feedback line keeps s(n).

Decisions
~~~~~~~~~

After the output y(n+288) has been handled, the decoder decides symbol n. For
a data symbol it finds the branch of n as above (through the 0 to 24 steps
decoder k made after step(n)) and gives:

.. code-block:: text

   x1 = s0' xor j
   x2 = z2 xor previous decided z2 of decoder k       (that z2 is then replaced)

The decided z2 of every decoder starts at 0.

Output
~~~~~~

Every valid, locked symbol n leaves on the ``be_`` ports exactly L = 290 slots
after its equalizer output: ``be_valid`` is 1 for one cycle, with ``be_bits`` =
{x2, x1} for a data symbol and 00 otherwise, ``be_segment_sync`` = 1 for
p < 4 and ``be_field_sync`` = 1 for every symbol of the field sync segment.
Symbols that are not valid, or not locked, produce no ``be_valid``.

Branch alignment
----------------

Write side
~~~~~~~~~~

While the core is out of reset and CONTROL.run is 1, every cycle with
``fe_valid`` = 1 (as registered at the ports) delivers one T/2 sample per
branch, with its sync flags. The front end asserts ``fe_valid`` at most once
in 3 cycles and, on average, exactly twice per slot. A segment sync flag marks
the on-time sample of the first symbol of a segment. A field sync flag is set
together with the segment sync flag on the first symbol of the field sync
segment. The front end must deliver every sample of both branches. After a
lost or repeated sample, write CONTROL.restart, because the loss of an odd
number of samples is not detected.

Samples are numbered w = 0, 1, 2 ... from reset in one count for both branches,
and stored in each branch's ring (256 words of two samples, sample w at word
w >> 1).

For branch A the write side also keeps the segment number modulo 3 (0 at a
field sync flag, plus 1 at every other segment sync flag) and whether a field
sync has been seen since reset, the field sync sample itself included. Both
are stored with each sync sample.

Skew
~~~~

t_A and t_B are the sample numbers of the latest segment sync flag of each
branch. The measured skew is

.. code-block:: text

   s = t_B - t_A, brought into -832 to +831 by adding or subtracting 1664

in T/2 samples (B late is positive). It is valid once both branches have
shown a segment sync since reset or restart. MEASURED_SKEW reads it.

The skew in use is the measured one when CONTROL.auto_align is 1, and
SKEW.value otherwise. With SKEW.hold = 1 (and auto_align = 1) the skew with
which the alignment started stays in use until the alignment is dropped. A
change that the starting A sync sample itself makes to the measurement still
drops it. A switch to auto_align = 1 while the measurement is not valid may
keep or drop the alignment.

Read side
~~~~~~~~~

With skew s and A's sync sample t_A, the branch delays (in T/2 samples) are

.. code-block:: text

   d_A = max(s, 0) + ((t_A - max(s, 0)) mod 2)
   d_B = d_A - s

and output word r contains samples 2r - d_A and 2r + 1 - d_A of branch A, and
2r - d_B and 2r + 1 - d_B of branch B. A's sync sample is the on-time sample of
word r0 = (t_A + d_A) / 2.

Alignment starts at the first segment sync of branch A at which the skew is
known and |s| <= 500. In auto mode the skew is known at an A sync sample when
both branches have shown a segment sync at an earlier sample, and the value
used is the one measured before that sample, so the earliest alignment is at
A's second sync. In manual mode it is always known. A manual skew must not
point at samples before sample 0. The
aligner then waits until word r0 + 2 is complete (every sample it needs
written), checked at phase 0 of each slot, and presents word r0 in the next
slot, word r0 + 1 in the slot after, and so on, one word per slot.
STATUS.aligned is 1 from the phase-0 check that finds word r0 + 2 complete
until the alignment is dropped.

A word is complete at a check when every sample it needs had its
``fe_valid`` registered in a cycle before that phase 0. The start check and the
underflow check both run at phase 0 of the slot before the word is presented.

Alignment is dropped, and the aligner presents empty words until it aligns
again, when:

* the word due at a slot is not complete (underflow, a sticky STATUS flag),
* a needed sample has been overwritten, or |s| > 500 (overflow, sticky),
* the skew in use changes (a new measurement with hold = 0, or a SKEW write
  with auto_align = 0),
* CONTROL.restart is written with 1, or CONTROL.run is 0.

A drop empties every slot that starts more than five clk cycles after its
cause (the handshake edge of the register write, or the edge that registers
the strobe concerned). A slot that starts earlier may still present its word.

Overflow is flagged in every cycle in which the skew in use is known and
beyond 500, and when sample 2r - D + 512 arrives before word r is presented (D
being the longer branch delay). A sample arrives in the cycle in which its
``fe_valid`` is registered, and the check counts arrivals up to phase 11 of the
slot before word r is presented. While run is 0, samples are neither counted
nor stored and the skew measurement keeps its value. A restart clears the skew
measurement but keeps the sample count, the segment number and the lock.

When the stream ends, the words after the last complete one are empty.

The tag of output word r follows from branch A's flags: at A's sync sample the
position p is 0 and the segment number mod 3, field segment and locked are
taken from the ring. Otherwise p counts on, and at p = 832 without a sync
flag the position wraps to 0 with the segment number mod 3 incremented and
field segment cleared. Only a flag on the on-time sample of an output word
counts. A flag on its late sample is ignored.

Settings
--------

The core works from its own copy of adapt, the three step shifts, the slope
and the threshold. The copy is taken at every empty slot and at every symbol
with p = 0, at the equalizer output, and applies from that symbol on (its
mapper, its error and its update). The copy takes the values that the
registers hold in phase 3 of the output slot. A register write therefore takes
effect at the next segment start. The skew settings apply to the aligner directly.

Slot timing
-----------

A slot counter gives the phase 0 to 12 of each slot. It is at phase 0 in the
core's first cycle out of reset, the cycle that ends on the third ``clk`` edge
after ``rst_n`` rises. The units keep this
schedule (slot S presents word j = m + 4):

.. list-table::
   :header-rows: 1

   * - when
     - what
   * - slot S, phases 0 to 12
     - the aligner presents word j and its tag (registered)
   * - end of phase 12 of slot S
     - the feed-forward lines shift word j in; the feedback line shifts (position 2 takes s(m-2), position 27 takes the decoder's mean of m-27 or keeps s(m-27))
   * - slot S+1, phases 0 to 11
     - the lanes sweep the taps of output m (feedback lanes in descending tap order) and apply the update due to e(m-2)
   * - slot S+2, phase 4
     - y(m) and its tag are registered and strobed to the decoder; the mapper, hold stage and tap-1 product follow, s(m) is ready for the shift at the end of slot S+2
   * - slot S+2 and S+3
     - e(m) is ready for the sweep of slot S+3 (output m+2)
   * - slot S+2+L, phase 4
     - symbol m leaves on the ``be_`` ports

The feedback loop from y(m) through the mapper and the hold stage to the tap-1
product and into y(m+1) must close within one slot.

Internal interfaces
-------------------

The units meet at these signals (clk domain unless marked):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - slot_timer
     - every core unit
     - ``slot_phase[3:0]`` (0 to 12), ``axi_edge`` (1 in the clk cycle that ends on an ``axi_clk`` edge)
   * - branch_align
     - equalizer
     - ``word_a[19:0]``, ``word_b[19:0]`` (on-time sample in [9:0]), ``word_tag`` (valid, locked, sync, field segment, data, p[9:0], decoder[3:0]), stable through slot S
   * - feedback_loop
     - trellis_decoder
     - ``eq_strobe`` (phase 4), ``eq_y[11:0]``, ``eq_tag``
   * - trellis_decoder
     - equalizer
     - ``post_use``, ``post_mean[7:0]`` for symbol n, valid at the end of phase 12 of the slot after the one in which y(n+24) was strobed (21 cycles after that strobe)
   * - trellis_decoder
     - decision_output
     - decisions with their tags, in symbol order
   * - axi_regs (axi_clk)
     - core
     - settings as static values; ``restart_request``, ``coef_index_write``, ``status_capture`` held for one axi_clk cycle and acted on only when ``axi_edge`` is 1; ``axi_toggle``
   * - core
     - axi_regs
     - ``core_in_reset``, STATUS flags, measured skew, error power, ``coef_snapshot[19:0]``, ``coef_ready``

Registers and ports are specified in the interface description (Vauxite-TEQ
interface).

Resets
------

``rst_n`` resets the core (every flop on ``clk``: aligner, lines, coefficients
to their initial values, decoder, output, STATUS flags). ``axi_rst_n`` resets
the register file on ``axi_clk`` only. Each reset is asserted and released
through a two-flop synchronizer in its own domain, so it takes effect two
edges of its clock after the port changes. ``test_mode`` bypasses both
synchronizers.

Minimum lengths: ``rst_n`` low for 4 ``clk`` cycles, ``axi_rst_n`` low for 3
``axi_clk`` cycles, with both clocks running.

Size
----

The plan estimated about 31,000 cells at 96 feedback taps. The first
synthesis gave 49,290 logic cells at 96 taps and 43,004 at 64, because every
lane carries two multipliers (the tap product and the LMS update) and a
saturating update path. ``FEEDBACK_TAPS`` is therefore 64, the value in the
accepted range nearest the plan, and the planned size of the block is about
43,000 logic cells, 6,900 flops and 140 clock gates. The record of that run
is kept under ``runs/``.

Floorplan
---------

The core is sized from the synthesized cell area A (after the scan flops are
swapped in), grown by 18% for the clock tree and repair and by 2.7% for spare
groups, plus the macro area M, at 53% utilization and an aspect of 1.6:

.. code-block:: text

   core area = (1.207 * A + M) / 0.53
             = (1.207 * 794,589 + 406,551) / 0.53 um2 = 2.58 mm2
   width     = sqrt(1.6 * core area) = 2030.40 um
   height    = 1270.08 um

The six macros line the north and south edges with their pins, which all lie
on one long edge, facing the middle band:

.. list-table::
   :header-rows: 1

   * - instance
     - macro (width x height, um)
     - place
     - orientation
   * - ``u_align.u_align_a``
     - 1P 256x32 (416.64 x 118.78)
     - south-west corner
     - MX
   * - ``u_align.u_align_b``
     - 1P 256x32
     - north-west corner
     - R0
   * - ``u_decoder.u_soft_input_0``, ``u_decoder.u_survivor``
     - 2P 256x16 (419.95 x 136.97), 2P 256x32 (702.83 x 136.97)
     - south edge, east end
     - MX
   * - ``u_decoder.u_soft_input_1``, ``u_decoder.u_reliability``
     - as above
     - north edge, east end
     - R0

The middle band between the rows is about 996 um high at the east end and
1,032 um at the west end, and the gap between the west and east macros on each
edge is about 490 um. The data flows west to east along the band: the aligner
beside its two rings and the ``fe_`` pins, the equalizer lanes in the west
half with the recursion among them, the decoder in the east half between its
four macros, and the output stage at the ``be_`` pins. The AXI pins and
``axi_clk`` sit in the north gap above the register file, the clock, reset and
test pins in the south gap. Over the macros only Metal5 carries signals,
because the macros block Metal1 to Metal4.

Clocking
--------

``clk`` has a period of 7.147 ns. ``axi_clk`` is generated outside the block
from ``clk`` by a divider and rises with every second ``clk`` edge. All paths
between the two clocks are timed within one core period, and the two trees
are balanced to within 150 ps at the slow corner, so no synchronizer is
needed between them. In shift mode both clocks run at 20 ns from the tester.

A flop-to-flop stage has about 5.3 ns for logic and wires at the slow corner.
That is the period less the setup uncertainty (0.21 ns), the scan flop's
clock-to-output (0.43 ns) and setup (0.36 ns), the skew between the two
registers (up to 0.45 ns, see Clock tree), about 0.12 ns of derate on the
clock paths that the two registers do not share, and the 5% late derate on
the path. Every multiplier is pipelined to fit that. The feedback recursion from
y(m) through the mapper, the hold stage and the tap-1 product into y(m+1)
spans six registered stages of the 13-cycle slot.

Clock tree
~~~~~~~~~~

The ``clk`` tree serves 7,095 clock pins: 3,247 registers, 140 clock gates and
10 SRAM clock pins on free-running leaves, and 3,698 registers behind the
clock gates. The ``axi_clk`` tree serves the 125 registers of the register
file. Every clock driver keeps to the kit's fanout limit of 8. The sizes below
come from the slow-corner Liberty (1.08 V, 125 C) with a 0.15 ns input slew,
and from the clock wire estimate of 0.44 ohm/um and 0.145 fF/um. That
resistance is the extraction rules' for a routed Metal2 to Metal5 wire. The
platform's estimate of 2.49 ohm/um put the release 1.1 tree 0.3 ns late
against its extraction, and would give the root trunk below a slew of
0.28 ns.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - load
     - delay, slew (slow)
   * - root driver, inside the core at the ``clk`` pin
     - ``sg13g2_buf_16``
     - trunk wire to the tree's root, about 100 fF
     - 0.19 ns, 0.06 ns
   * - tree root, branch points and trunk repeaters every 200 um
     - ``sg13g2_buf_8``
     - 200 um of wire (29 fF) and the next inputs, about 45 fF
     - 0.18 ns, 0.06 ns
   * - leaf, at most 8 sinks within 120 um
     - ``sg13g2_buf_4``
     - 8 clock pins (22 fF) and about 150 um of wire (22 fF)
     - 0.23 ns, 0.09 ns
   * - gated branch: gate, then branch root and leaves
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_8``
     - at most 8 pins each
     - about 0.5 ns (20 registers) to 0.7 ns (140)
   * - split of a driver over 8 pins
     - ``sg13g2_buf_4`` up to 80 fF, ``sg13g2_buf_8`` up to 160 fF
     - 8 pins and their wire
     - slew at most 0.15 ns
   * - ``axi_clk`` delay chain at its pin
     - ``sg13g2_buf_4``
     - the next buffer
     - about 0.12 ns a stage

The leaf and trunk sizes follow from energy, not drive. A ``sg13g2_buf_16``
takes 0.142 pJ a clock cycle at the typical corner and a ``sg13g2_buf_4``
0.036 pJ, and the smaller cell still drives a full leaf within 0.1 ns. The
3,247 free-running registers spread over the 2.0 mm2 middle band at about
1,600 a square millimetre, so 8 of them lie within about 70 um. A cluster diameter of 120 um lets leaves
fill up where registers are sparse, and 200 um between trunk repeaters keeps
each trunk net near 45 fF.

The root driver takes the trunk off the port. The port's budgeted driver
(``sg13g2_buf_4``) would otherwise drive the wire from the south gap to the
tree's root, at a slew of 0.29 ns.

The SRAM clock pins leave the tree while it is built and rejoin it
afterwards at the leaf level of the macro's own interface registers. Where
the leaf that clocks most of those registers within 150 um is full, the pins
get a leaf buffer of their own (``sg13g2_buf_4``) beside the macro, fed from
the net above that leaf. The SRAM inputs need up to 0.98 ns of hold at the
slow corner, far more than a register's clock-to-output, so the timing repair
after the tree adds hold buffers in front of them. The 150 spare flops, one in each spare group, are placed before the tree is built,
so they are clustered onto leaves like any other register and stay in their
scan chains.

The tree builder places each gated branch only roughly against the free
leaves. After the tree is built, each branch is therefore moved towards the
mean arrival of the free registers. A late branch takes its gate's clock one
level higher in the tree where that comes nearer, and an early branch gets
``sg13g2_buf_4`` delay stages in front of its gate. A branch is left alone
within 0.06 ns, half a delay stage.

The ``axi_clk`` tree is built the same way and then delayed at its pin until
its mean register arrival meets that of ``clk`` within 150 ps at the slow
corner. This assumes that both clocks reach their pins in phase, as the
integration notes require of the chip, since the block's constraints generate
``axi_clk`` at its own pin with no latency from the divider. Revision A1 adds no cell, so both revisions have the same tree.

Targets at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - clock-path slew at every pin of both trees, both corners and modes
     - at most 0.30 ns
   * - skew within ``clk`` (spread of register arrivals)
     - at most 0.45 ns
   * - skew within ``axi_clk``
     - at most 0.05 ns
   * - mean arrival of ``axi_clk`` against ``clk``
     - within 0.15 ns
   * - clock network power, typical corner, workload activity
     - at most 20 mW, about 14 mW expected

The slew limit is set with ``set_max_transition -clock_path`` in both modes'
constraints. At 0.30 ns the scan flop's clock-to-output is 0.51 ns at the slow
corner against 0.44 ns at 0.10 ns, so the limit costs a launching register at
most 0.07 ns. The planned tree's worst pins (leaves, gate outputs and SRAM
clock pins) stay near 0.2 ns, which leaves room for routing detours. The skew
target adds the spread of the free leaves that the tree builder gives (about
0.30 ns), a gated branch's residue of half a delay stage (0.06 ns), half the
spread inside the widest gated branch (0.05 ns, since a branch is balanced on
its mean), and 0.04 ns for routing.

The expected power counts the free network at the full clock rate and the
gated branches at 7.6% of it, the rate at which the gates open in the
workload of release 1.1. About 480 leaves and 250 trunk buffers give about
32 pF of clock pins, buffer inputs and wire, or 6.4 mW of switching at 1.2 V.
Their internal energy adds 5 mW, the clock gates 1 mW and the gated branches
about 1 mW. The buffers take about 35,000 um2, against 94,942 um2 of buffers and
inverters in the release 1.1 tree, which moves the utilization from 54.3% to
about 52%, less about 0.1 point for the extra hold buffers.

Data-path slew
~~~~~~~~~~~~~~

Both modes limit the slew at every data pin to 0.50 ns at every corner:
``set_max_transition -data_path 0.50`` on both clocks, and the same limit on
the design, which also covers the reset inputs ahead of their synchronizers,
since no clock times them. Sign-off's electrical check judges it.

The limit comes from the setup tables of the scan flop ``sg13g2_sdfrbpq_1``,
which holds nearly every register, and from the period. At the slow corner,
with a leaf clock slew of about 0.08 ns, its setup time at D is 0.31 ns
(rising data) and 0.32 ns (falling) for a sharp data edge, and 0.48 and
0.49 ns at a data slew of 0.516 ns, the end of the tables' first step: it
grows by about 0.34 ns for each nanosecond of slew. The next point of the
tables is at 1.263 ns, so a slew above 0.52 ns is read by interpolation over
a 0.75 ns step rather than between nearby measured points. The plain flop
``sg13g2_dfrbpq_1`` grows faster, by 0.41 to 0.45 ns a nanosecond. At 0.50 ns
a capturing flop loses at most 0.17 ns against a sharp edge, 2.4% of the
7.147 ns period, and its setup time stays inside the tables' first step.

The driving stage pays as well. The worst path of the release 1.2 layout,
timed with the kit's Liberty revision 0.1.4, ends in an ``sg13g2_xor2_1``
that drives 67 fF of wire to its register at a slew of 0.89 ns: a 0.80 ns
stage and 0.54 ns of setup time, where a sharp edge would leave about
0.31 ns of setup time. On that layout at the slow corner, 4,292
data pins were above 0.50 ns and 793 above 0.75 ns (``make data-slew`` on
sign-off's extraction). The limit makes the flow's repair buffer or upsize
their drivers.

Standard-cell library
~~~~~~~~~~~~~~~~~~~~~

The block is built and signed off with the standard-cell Liberty of the kit's
own library folder (``libs.ref/sg13g2_stdcell/lib``), revision 0.1.4
(November 2025), at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Every stage of the flow reads it in place, and the
sign-off configuration names it for all three corners. The standard-cell and
technology LEFs are the flow platform's, and the SRAM views are the kit's.
Revision 0.1.3 (June 2025), which the flow platform ships, has the same cells
and pins, and its cells are about 3 to 4% faster; the timing of the final
layouts with it is recorded as well (run record of release 1.3).

Revision A1
-----------

Revision A1 adds the two changes that A0 leaves out, without adding, moving or
resizing a cell. The reliability gate (see Fed-back value) compares the
mapper's kept reliability register with the core's kept threshold copy and
clears the mean into the hold stage. A0 keeps that stage free of logic, and
its input had 5.92 ns of setup slack at the slow corner in the trial of the
change (run record of the A1 trial ECO). The saturation flag sets on the
saturation pulse of any coefficient (the ten lanes' pulses and tap 1's) and
reads as STATUS bit 3, cleared on a read as the other sticky flags are. Its
flop is a spare flop on the free-running ``clk`` with the core reset.

The A1 RTL is the A0 RTL with the patch ``eco/a1.patch``, which the build
applies to a copy. The change is made on A0's final database by
``eco/a1_eco.tcl`` through spare cells only, and A1 is signed off against that
patched RTL with the same limits as A0. The decision latency is the same in
both revisions, because neither change touches the decoder or the output
stage.
