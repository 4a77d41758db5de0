Vauxite-TEQ interface
=====================

This page describes what you see at the ports and registers of Vauxite-TEQ.
The function behind them is in the Vauxite-TEQ specification.

Ports
-----

Every input goes into a flop with no logic ahead of it, except ``s_axi_rready``
and ``s_axi_bready`` (see AXI4-Lite). Every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 139.91 MHz (7.147 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by 2, rising with every second ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``fe_valid``
     - in
     - 1
     - clk
     - one T/2 sample on each branch in this cycle
   * - ``fe_a_sample``, ``fe_b_sample``
     - in
     - 10
     - clk
     - samples, two's complement, 32 per symbol level
   * - ``fe_a_segment_sync``, ``fe_b_segment_sync``
     - in
     - 1
     - clk
     - this sample is the on-time sample of the first symbol of a segment
   * - ``fe_a_field_sync``, ``fe_b_field_sync``
     - in
     - 1
     - clk
     - with segment sync, the segment is the field sync segment
   * - ``be_valid``
     - out
     - 1
     - clk
     - one decoded symbol in this cycle
   * - ``be_bits``
     - out
     - 2
     - clk
     - {x2, x1}, 00 for sync symbols
   * - ``be_segment_sync``
     - out
     - 1
     - clk
     - one of the four segment sync symbols
   * - ``be_field_sync``
     - out
     - 1
     - clk
     - a symbol of the field sync segment
   * - ``s_axi_*``
     - 
     -
     - axi_clk
     - AXI4-Lite slave, 8-bit address, 32-bit data, ``wstrb``, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - eight scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``

Front end
~~~~~~~~~

``fe_valid`` is asserted for one cycle for each T/2 sample, at most once in
3 cycles and, on average, exactly twice per slot of 13 cycles. Any pattern
within these two limits is allowed. The underflow and overflow rules of the
aligner decide what is lost, and a steady two strobes per slot loses nothing.
Both branches share it. The phase of the strobes within a slot is free. Samples are ignored
while the core is in reset, which lasts from two ``clk`` edges after ``rst_n``
falls to two edges after it rises.

Back end
~~~~~~~~

``be_valid`` is asserted once per slot while the stream is aligned and locked,
for one cycle. The decoded bits of a symbol leave exactly 290 symbols (3,770
cycles) after its equalizer output.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. It registers ``awvalid``,
``wvalid`` and ``arvalid`` first and asserts the matching ready for exactly
one cycle once it has seen valid, so the handshake completes on that cycle.
It waits for both the address and the data of a write before it asserts
``awready`` and ``wready`` together. The write takes effect on that edge, and
``bvalid`` follows on the next cycle. ``bvalid`` and ``rvalid`` stay asserted
until ``bready`` or ``rready`` is seen high, and these two inputs drive the
next state of their response flops directly. Otherwise a master that holds
``rready`` high would see ``rvalid`` for a second cycle. ``bresp`` and
``rresp`` are always OKAY. All 8 address bits are decoded. Reads of unused
addresses (0x01 to 0x03 included) return 0, writes to them are ignored, and
``wstrb`` selects the bytes written.

A read returns the register's value at the edge on which the read data is
loaded, one ``axi_clk`` cycle after the read address handshake (longer only
for COEF_DATA). A write and a read in flight together do not wait for each
other. A write that completes its handshake on or before the edge on which a
read's data is loaded is seen by that read.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits (reset value)
   * - 0x00
     - CONTROL
     - RW
     - [0] run (1), [1] adapt (1), [2] auto_align (1), [3] restart (write 1 to realign, reads 0)
   * - 0x04
     - STEP
     - RW
     - [3:0] step_a (9), [7:4] step_b (9), [11:8] step_feedback (9): LMS step shifts, 0 to 15
   * - 0x08
     - SKEW
     - RW
     - [10:0] value (0), manual skew in T/2 samples, B late is positive; [16] hold (0)
   * - 0x0C
     - MAPPER
     - RW
     - [3:0] slope (4); [13:8] threshold (0), used by revision A1 only
   * - 0x10
     - STATUS
     - RO, clear on read
     - [0] aligned (live); [1] overflow, [2] underflow, [3] saturation: sticky (saturation reads 0 in revision A0)
   * - 0x14
     - ERROR_POWER
     - RO
     - [23:0] smoothed squared error
   * - 0x18
     - MEASURED_SKEW
     - RO
     - [10:0] skew in T/2 samples, B late is positive, not specified while [16] is 0; [16] valid
   * - 0x1C
     - COEF_INDEX
     - RW
     - [7:0] coefficient index (0)
   * - 0x20
     - COEF_DATA
     - RO
     - [31:0] the indexed coefficient, sign-extended from 20 bits
   * - 0x24
     - CONFIG
     - RO
     - [7:0] 24 feed-forward taps per branch, [15:8] ``FEEDBACK_TAPS`` (K), [23:16] number of lanes, 4 + ceil((K - 1) / 12): 10 at K = 64, 15 at K = 128

Writes to read-only registers are ignored. SKEW.value is signed. When
auto_align is 0, SKEW.value must lie within -500 to +500, and a larger value
drops the alignment and sets overflow. In auto mode the value is not used.

Settings
~~~~~~~~

adapt, the step shifts, the slope and the threshold are copied by the core at
the start of every segment and apply from that segment on. The skew settings,
run and restart act on the aligner directly: a change of the skew in use, a
restart or run = 0 drops the alignment, and the aligner aligns again at the
next segment sync of branch A (see the specification, Branch alignment).
Decoded output stops while alignment is dropped, and the equalizer and
decoder recover from the jump in the stream within a few segments. The bits
decoded in the first segment after realignment are not specified.

STATUS
~~~~~~

The sticky flags are kept on ``clk``. A read of STATUS clears a flag on the
same ``clk`` edge that loads it into the read data, and an event on that edge
sets the flag again. So a flag read as 1 is cleared, and every event after
that edge is seen by a later read. Overflow is set when the skew in use
exceeds 500 samples or a needed sample was overwritten. Underflow is set when
a word is due before its samples have arrived.

Coefficients
~~~~~~~~~~~~

COEF_INDEX selects a coefficient:

.. list-table::
   :header-rows: 1

   * - index
     - coefficient
   * - 0 to 23
     - branch A tap 0 to 23
   * - 24 to 47
     - branch B tap 0 to 23
   * - 48 to 47 + K
     - feedback tap 1 to K (K = ``FEEDBACK_TAPS``)
   * - 48 + K to 255
     - none: COEF_DATA reads 0 at once

A read of COEF_DATA returns a snapshot of the indexed coefficient taken when
the lane's coefficient mux next passes that tap, or from the recursion for
feedback tap 1. The read holds ``rvalid`` low until a snapshot taken after the
last COEF_INDEX write exists, which takes at most 13 ``clk`` cycles after the
write (7 ``axi_clk`` cycles). A COEF_INDEX write and a COEF_DATA read whose
address handshakes fall on the same edge: the read returns the new index's
coefficient. The snapshot is renewed on every pass of the mux, once a slot
(tap 1 in every cycle), so a read returns a value at most one slot old. While
the core is in reset the read returns 0 at once. After the core reset ends, a
read waits at most 13 ``clk`` cycles for the first snapshot.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every ``clk`` flop: alignment, filters, coefficients, decoder, output, sticky flags
     - register file; AXI reads of STATUS, ERROR_POWER, MEASURED_SKEW and COEF_DATA return reset values
   * - ``axi_rst_n``
     - 3 ``axi_clk`` cycles
     - the register file; every AXI ready and valid is low
     - the core: run and the skew settings take their reset values at once, which drops the alignment when the skew in use changes; the other settings apply from its next segment start

Both clocks must run while a reset is asserted. Each reset acts two edges of
its own clock after the port changes. After ``axi_rst_n`` rises, the slave
accepts a transfer from the third ``axi_clk`` edge on. After ``rst_n`` rises,
samples are taken from the third ``clk`` edge on.
