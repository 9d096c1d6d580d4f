.. ----------------------------------------------------------------------------
.. plan.rst    Itacare-SRU design specification
.. ----------------------------------------------------------------------------

==========================================
Itacare-SRU DSP Core: Design Specification
==========================================

1. Design
=========

Itacare-SRU is the DSP core of a two-pair SHDSL regenerator. It sits mid-span
and regenerates up to 5,696 kb/s of payload per pair in both directions, on
TC-PAM32 at 1,426 kbaud. It is built in IHP SG13G2 for a 140 MHz core clock,
and from release 3.0 one layout serves a 160 MHz grade as well (section 11).

The design has two levels. The transceiver partition ``trx`` is hardened once
and placed four times: as the network side and the customer side of pair 0
(``u_trx_n0``, ``u_trx_c0``) and of pair 1 (``u_trx_n1``, ``u_trx_c1``). The
top ``itacare`` holds the four partitions, the shared timing loop, four frame
regenerators, four jitter buffers, memory BIST, test control and the host
register port.

Payload flows as follows in each direction of a pair. The receiving partition
equalizes and decodes the line signal into a 4-bit payload nibble per symbol.
The frame regenerator finds the frame, checks its CRC and writes the payload
into the jitter buffer. On the other side, the frame regenerator builds a new
frame around the payload read from the jitter buffer, and the transmitting
partition encodes it onto its line. The network-side partitions also report a
timing error, and the timing loop at the top turns it into the phase command
that steers the sampling phase of every AFE.

A symbol period is 98.18 core cycles. Each partition finishes the work of a
symbol within 96 cycles of its receive strobe while strobes come at least
96 cycles apart, as the timing loop keeps them.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The top has three clock inputs. Each clock is named after its port in the
constraints and the sign-off limits.

.. table::

   ============  =========  ========  ============  ==================================
   Clock         Frequency  Period    Modes         Source
   ============  =========  ========  ============  ==================================
   ``clk_core``  140 MHz    7.142 ns  func          Synthesizer, west edge of keep-out
   ``clk_host``  25 MHz     40 ns     func          Host, south edge, asynchronous
   ``clk_scan``  25 MHz     40 ns     shift,        Tester, south edge
                                      capture
   ============  =========  ========  ============  ==================================

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns on every clock. In
test mode (``test_mode`` = 1) ``clk_scan`` replaces ``clk_core`` and
``clk_host`` through two clock muxes ahead of the tree roots.

2.2 Modes
---------

Three timing modes are signed off at the top and two at the partition.

.. table::

   =========  =============  ===========  ==========================================
   Mode       ``test_mode``  ``scan_en``  Timed as
   =========  =============  ===========  ==========================================
   func       0              0            ``clk_core`` and ``clk_host``, asynchronous
   shift      1              1            ``clk_scan`` on every register
   capture    1              0            ``clk_scan`` on every register, top only
   =========  =============  ===========  ==========================================

In capture mode the paths between the two functional domains are ordinary
single-clock paths, because both trees are fed from ``clk_scan``. The partition
differs between func and capture only in its period, so it is signed off in
func and shift. In the partition's shift mode the clock on port ``clk_core`` is
named ``clk_scan``.

2.3 Resets
----------

Each domain has its own active-low reset input. It is asserted asynchronously
and released through a two-stage synchronizer in its own domain. The core
reset has one synchronizer in each top region (``u_test.u_rst_sw`` in the
southwest, ``u_rst_ne`` in the northeast), so no reset release crosses the die
in one cycle. The northeast one resets the pair-0 units, the timing loop and
``u_trx_n0`` and ``u_trx_c0``; the southwest one the rest. The two release
within one cycle of each other, in either order. In test mode
both synchronized resets are held inactive, so scan patterns control every
register.

.. table::

   ==============  ==========  ===============================================
   Reset           Domain      What it resets
   ==============  ==========  ===============================================
   ``rst_core_n``  clk_core    Core side of the register port, the register
                               file, timing loop, frame regenerators, jitter
                               buffers, BIST, and the four partitions through
                               their own ``rst_core_n`` port
   ``rst_host_n``  clk_host    Host side of the register port only
   ==============  ==========  ===============================================

A reset of one domain alone leaves the other domain running. The effect on a
register access in flight is given in the interface specification, section 4.

2.4 Clear Pass
--------------

The SRAMs have no reset. After every release of the core reset, and after every
BIST run, each level writes zero to every word of each of its SRAMs through
port B, one word a cycle, addresses 0 to 255. The pass takes 256 cycles. Until
it ends, no port accepts a transfer: receive strobes are ignored,
``afe_tx_data`` is held at zero, ``ted_valid``, ``rx_bits_valid`` and
``tx_bits_req`` stay low, and register requests wait.

The clear pass also zeroes the echo canceller's history registers and write
pointer, the echo replica ``E``, the DFE sum ``B`` and the precoder output
``v``. The FFE, the error level, the last error and the transmit scrambler
keep their values; the descrambler restarts as section 3.8 gives.

3. Partition
============

3.1 Data Flow
-------------

The receive path of the partition is shown below as equations. The index ``n``
counts symbols, and symbol ``n`` starts with its receive strobe.

* Echo cancellation: ``xc[n] = sat16(x[n] - E[n])``, where ``x`` is the AFE
  sample and ``E`` the echo replica.
* Feed-forward equalizer: ``z[n] = (c0 * xc[n] + F[n]) >>> 12``, where ``F[n]``
  is the partial sum of the 15 older taps.
* Activation mode: ``y[n] = sat16(z[n] - B[n])``, with ``B`` the DFE sum, and
  a plain PAM32 slicer.
* Data mode: ``y[n] = z[n]`` wrapped to 14 bits (modulo 64 symbol units), with
  a modulo slicer, because the far end precodes.
* Decision ``d[n]``, error ``e[n] = y[n] - 256 * d[n]``.

``E[n]``, ``F[n]`` and ``B[n]`` are computed during symbol ``n - 1``. Only the
newest FFE tap, the subtractions, the slicer and the timing error detector run
after the strobe. The echo canceller, the feedback filter and the FFE update
their coefficients with the previous symbol's error ``e[n-1]`` (delayed LMS),
so their passes start at the strobe and need nothing from the current sample.

3.2 Number Formats
------------------

Symbol values are held in a Q8.8 format in which one symbol unit is 256.
PAM32 levels are the odd integers from -31 to +31, held as 6-bit two's
complement values ``d`` and scaled as ``256 * d``. ``>>>`` is an arithmetic
right shift (rounding towards minus infinity), ``sat16`` saturates to a signed
16-bit value and ``wrap14`` keeps the low 14 bits and sign-extends them.

.. table::

   ============  =====  ===================================================================
   Signal        Bits   Format
   ============  =====  ===================================================================
   ``x``         14     AFE receive sample, two's complement
   ``xc``        16     Echo-cancelled sample, AFE units
   ``E``         16     Echo replica, AFE units
   ``c_k``       24     FFE coefficient, Q4.20; ``c_k[23:8]`` (Q4.12) multiplies
   ``F``         36     FFE partial sum, AFE units times Q4.12
   ``y``, ``e``  16     Q8.8 symbol units
   ``d``         6      PAM32 level, odd, -31 to +31
   ``h_k``       32     Echo coefficient word; ``h_k[31:16]`` multiplies
   ``b_k``       26     DFE coefficient, word bits [31:6]; ``b_k[25:10]`` (Q8.8) multiplies
   ``p_k``       32     Precoder coefficient word; ``p_k[31:16]`` (Q8.8) multiplies
   ``v``, ``t``  16     Transmitted symbol value, Q8.8, within 14-bit range
   ``ted``       16     Timing error
   ============  =====  ===================================================================

3.3 Slicers
-----------

The plain slicer (activation mode) takes ``y`` and gives
``d = clamp(2 * floor(y / 512) + 1, -31, 31)`` and
``e = sat16(y - 256 * d)``.

The modulo slicer (data mode) takes ``yw = wrap14(y)`` and applies the same
formula to ``yw``. The error is ``e = yw - 256 * d``. Because ``yw`` lies in
[-8192, 8191], the clamp only acts at the edges of the range.

3.4 Echo Canceller
------------------

The echo canceller has 90 taps ``h_0`` to ``h_89`` in words 0 to 89 of its
coefficient SRAM (two-port 256x32). Its history SRAM (two-port 256x16) is a
circular buffer of transmitted symbol values ``t``. During symbol ``n`` the
write pointer ``wp`` addresses ``t[n]``, and ``t[n-j]`` lies at
``(wp - j) mod 256``.

During symbol ``n`` the pass computes, for ``k`` = 0 to 89:

* ``h_k <= h_k + ((e[n-1] * t[n-2-k]) >>> mu_echo)`` when echo adaptation is
  on, with the product taken as a signed 32-bit value and the sum wrapping in
  32 bits;
* ``E[n+1] = sat16((sum over k of h_k[31:16] * t[n-k]) >>> 14)``, using the
  coefficient as read, before its update.

The replica register changes only at the end of the pass. At cycle 94 the
value ``t[n+1]``, which the feedback filter has produced, is written at
``wp + 1``, and the pointer advances.

Each history word is read once a pass. Port A of the history SRAM reads
``t[n-3]`` to ``t[n-91]`` in cycles 1 to 89, two words ahead of the tap
index, so that the update of tap ``k`` receives ``t[n-2-k]`` in the same
cycle as ``h_k``. The replica product takes the same stream two register
stages later, which gives it ``t[n-k]``. The values ``t[n]``, ``t[n-1]`` and
``t[n-2]`` come from registers. Port B of the history SRAM is used only for
the history write and the clear pass.

Registers that change at most once a symbol take their clock through a clock
gate of their own. The gates below open in the cycles given and, except
``u_symbol_gate``, in every cycle of the clear pass. Their test enable is
``scan_en``.

.. table::

   ========================  ================================  ===================================
   Gate                      Registers                         Loaded at the end of
   ========================  ================================  ===================================
   ``u_symbol_gate``         ``adapt_symbol``, ``mu_symbol``   Cycle 0
   ``u_history_next_gate``   ``history_next`` (``t[n+1]``)     The cycle of ``tx_v_valid``
   ``u_history_write_gate``  History port B address, data      Cycle 93
   ``u_symbol_end_gate``     ``wp``, ``t[n]`` to ``t[n-2]``,   Cycle 94
                             ``echo_replica``
   ``u_tap_0_gate``          Copy of ``h_0``                   Cycle 4 (write-back of ``h_0``), or
                                                               a host write of word 0
   ========================  ================================  ===================================

The two multipliers of the pass have no operand isolation. Their operands
are not used in cycles 1 and 92 to 94, but they carry only about 1% of the
operand toggles there (1.15% for the replica product and 1.06% for the
update product over 1,000 data-mode symbols), which is worth at most
14 uW. Holding them would take an enable on 32 operand bits of each
multiplier, clocked in every pass cycle, which costs more than that.

3.5 Feed-Forward Equalizer
--------------------------

The FFE has 16 coefficient registers ``c_0`` to ``c_15`` (24 bits, Q4.20) and
a line of 17 echo-cancelled samples ``xl_0`` to ``xl_16``. The AFE delivers
64 LSB for each symbol unit, so after reset ``c_0`` is 4.0 (``0x400000``) and
the others are zero. When ``xc[n]`` is ready
it is shifted in, so ``xl_0 = xc[n]`` and ``xl_j = xc[n-j]``.

During symbol ``n``, for ``k`` = 0 to 15 in order:

* ``c_k <= c_k - ((e[n-1] * xl_{k+1}) >>> mu_ffe)`` when FFE adaptation is on,
  wrapping in 24 bits (``e[n-1]`` is the error of symbol ``n - 1`` and
  ``xl_{k+1}`` is ``xc[n-1-k]``);
* ``F[n+1] = sum over k = 1..15 of c_k[23:8] * xl_{k-1}``, using the updated
  coefficients.

``c_0[23:8]`` is the value used at the next strobe.

3.6 Feedback Filter and Precoder
--------------------------------

``FBF_TAPS`` (``N``, 48 to 80) sets the length of both sets. It is 80, because
the first synthesis gave 21,460, 21,484 and 21,437 cells at 48, 64 and 80 taps
and 80 lies nearest the planned 18,000. The coefficient
SRAM (two-port 256x32) holds the DFE set in words 0 to ``N`` and the far-end
precoder set in words 128 to ``127 + N``.

A DFE word holds ``b_{j+1}`` in bits [31:6] and a past decision in bits [5:0].
At the start of symbol ``n`` word ``j`` holds ``d[n-1-j]``, which makes the
decision history a delay line that moves one place with each pass. Word ``N``
carries history only, and its bits [31:6] are kept at write-back.

In activation mode the pass reads and writes back words ``j`` = 0 to ``N``,
word ``N`` with its history alone:

* the new history of word ``j`` is ``d[n]`` for ``j`` = 0, otherwise the old
  history of word ``j - 1``;
* ``b_{j+1} <= b_{j+1} + ((e[n-1] * d_{j+1}) >>> mu_fbf)`` when DFE adaptation
  is on, where ``d_{j+1}`` is the old history of word ``j + 1``, that is
  ``d[n-2-j]``, and the sum wraps in 26 bits;
* ``B[n+1] = sat16(sum over j of b_{j+1}[25:10] * dnew_j)``, using the
  coefficient as read and the new history ``dnew_j``, which is ``d[n-j]``.

In data mode the DFE set is not used and ``B`` is zero. The precoder pass reads
words ``128 + j`` for ``j`` = 0 to ``N - 1`` and the history stream
``t[n-j]`` from the echo canceller, and forms the next transmitted value from
the next mapped level ``a[n+1]``:

* ``S = (sum over j of p_{j+1}[31:16] * t[n-j]) >>> 8``
* ``v[n+1] = wrap14(256 * a[n+1] - S)``

The precoder set is written by the host and is not adapted. In activation mode
``v[n+1] = 256 * a[n+1]``. ``v[n+1]`` goes to the transmit path and to the echo
history as ``t[n+1]``.

3.7 Timing Error Detector
-------------------------

The detector is of the Mueller and Muller type:
``ted[n] = sat16((y[n] * d[n-1] - y[n-1] * d[n]) >>> 5)``, with ``y`` the
slicer input (wrapped in data mode). Only a network-side partition
(``cfg_customer`` = 0) drives ``ted_valid``, and only while its error is
usable: the partition is enabled, in data mode, with TED output enabled, and
in lock.

Lock follows a running error magnitude ``m <= m + ((|e| - m) >>> 6)``, updated
each symbol in cycle 6 (16 bits, reset to ``0x7FFF``, with ``|e|`` and the
difference taken in 17 bits). Lock holds while ``m`` is below the lock
threshold register, and ``ted_valid`` of symbol ``n`` uses ``m`` after its
update with ``e[n]``. A receiver that is retraining or has lost its
line therefore stops reporting, and the timing loop stops using it.

The mode bits of CONTROL and the step sizes of MU are taken at the strobe and
hold for the whole symbol, in the detector, in the FFE, echo and DFE passes
and in the decoder. A write that lands during a symbol takes effect from the
next strobe. The symbol of a strobe that was captured early (section 3.11)
takes both at its start.

3.8 Trellis Decoder
-------------------

The code is a 16-state systematic feedback code of rate 1/2 on the lowest
payload bit. The encoder state is ``s[3:0]``. For input bit ``b0`` the coded
bits are ``y1 = b0`` and ``y0 = s[0]``, and the next state is
``{s[0], s[3], s[2] ^ b0, s[1] ^ s[0]}`` (bits 3 down to 0).

A symbol carries the nibble ``{b3, b2, b1, b0}``. Its level index is
``m = {b3, b2, b1, y1, y0}`` and its level ``a = 2m - 31``. The coset of a
level is ``m[1:0]``.

The decoder runs a Viterbi search on ``yw`` in data mode. For each coset
``c`` the distance to the nearest coset point modulo 64 symbol units is
``dist``, the low 11 bits of ``yw - 256 * (2c - 31)`` taken as a signed value
(-1024 to 1023, since the coset points lie 8 units apart). The branch metric is
``min(|dist| >> 3, 127)``, in units of 1/32 symbol. The three uncoded bits of
the nearest point are kept with the decisions, and a sample exactly half-way
between two points takes the upper one. Path metrics are 12 bits. The smallest
metric of the previous symbol is subtracted from the branch sums, which keeps
the spread of the metrics below 512. A tie between the two branches into a
state selects ``b0 = 0``. Trace-back starts from the state with the smallest
metric (the lowest index among equals), and the output at symbol ``n`` is the
nibble of symbol ``n - 32``, so the first output follows the 33rd data-mode
symbol. The output bits are then descrambled.

Every interval out of data mode or out of enable, however short, restarts the
path metrics, the symbol count and the descrambler before the next symbol
decoded in data mode, and the symbol in flight completes in the mode of its
strobe, so its nibble is delivered. The clear pass and the stop for BIST
count as intervals out of enable.

3.9 Scramblers
--------------

Scramblers are self-synchronizing and work on the serial bit stream, with
``b3`` of each nibble first. The downstream direction (network to customer)
uses ``1 + x^-18 + x^-23``, and the upstream direction ``1 + x^-5 + x^-23``. A
network-side partition therefore descrambles with the downstream polynomial and
scrambles with the upstream one; a customer-side partition does the reverse.
The scrambler output is ``o = i ^ s[17] ^ s[22]`` (or ``s[4] ^ s[22]``), and
``o`` is shifted into ``s``. The descrambler output is ``i ^ r[17] ^ r[22]``,
and the received bit is shifted into ``r``. Both registers reset to zero.

3.10 Transmit Path
------------------

At each strobe the transmit path requests one nibble from the top with a
one-cycle ``tx_bits_req`` in cycle 0 and samples ``tx_bits`` in cycle 4. It
scrambles the nibble, encodes ``b0``, maps the level ``a`` and passes it to the
feedback filter, which returns ``v``. Values ``v`` wait in a four-entry
symbol queue for the shaping filter.

The shaping filter interpolates by four with the 32 taps below, in phases
0 to 3 of each symbol. The output for phase ``p`` after symbol ``m`` has
entered is ``sat12((sum over i = 0..7 of g[4i + p] * v[m-i]) >>> 13)``.
Phase 3 is the on-time sample and equals ``v[m-3] >>> 3``. The partition
works at any phase between its strobes and the transmit requests. The
testbench raises ``afe_tx_req`` in the 20th, 44th, 68th and 92nd cycle after
each ``afe_rx_valid``, the timing that the reference model assumes.

.. table::

   =====  ====================================================
   Phase  Taps ``g[4i + p]``, i = 0 to 7
   =====  ====================================================
   0      -1, 19, -79, 281, 913, -143, 41, -6
   1      -4, 40, -150, 627, 627, -150, 40, -4
   2      -6, 41, -143, 913, 281, -79, 19, -1
   3      0, 0, 0, 1024, 0, 0, 0, 0
   =====  ====================================================

The AFE takes ``afe_tx_data`` in the cycle in which it raises ``afe_tx_req``.
The partition presents the next sample from the 12th cycle after the request,
so requests must be at least 12 cycles apart. A new symbol enters the filter when its phase-0
sample is prepared, that is when the partition is enabled and when the AFE
takes a phase-3 sample. If the queue is empty then, zero enters and an underrun
is counted, so an underrun is always counted at enable. A value that finds the
queue full is dropped. The phase count starts at 0 when the partition is
enabled. ``afe_tx_data`` is zero while the partition is not enabled, is stopped
for BIST, or is in the clear pass. At a stop for BIST it is zero from the cycle
after STATUS ``stopped`` is set, which in traffic is cycle 98 of the last
symbol.

``v[n+1]`` is written into the queue at the end of cycle ``N + 6``. A write and
a phase-3 take in one cycle each see the queue as it was before that cycle.
From an empty queue zero enters, an underrun is counted and the value waits
for the next take. Into a full queue the value is dropped.

The shaping filter's delay line starts at zero at each enable. A disable
empties the transmit queue, drops a captured strobe that still waits and stops
the shaping filter. The passes in flight complete, the decoder restarts as
section 3.8 gives, and every other register keeps its value.

3.11 Symbol Schedule
--------------------

Cycle 0 is the cycle after the clock edge that samples ``afe_rx_valid`` high
into the port register. Memory reads are issued in cycle ``k`` (address on the
pins), the data is captured in a register row beside the macro's pins at the
end of cycle ``k + 1``, and used in cycle ``k + 2``. A 16x16 multiply takes two
register stages.

.. table::

   ======================  ===========  =====  ==================================
   Pass                    Start cycle  Depth  Last cycle
   ======================  ===========  =====  ==================================
   Echo-cancelled sample   0            1      1 (``xc[n]`` ready)
   Receive result          0            6      6 (``y``, ``d``, ``e``)
   Timing error            6            2      8 (``ted_*`` port register)
   FFE pass, 16 taps       2            5      22
   Transmit nibble         0            6      7 (``a[n+1]``)
   DFE pass, N + 1 reads   4            5      ``N + 9`` (89 at N = 80)
   Precoder pass, N reads  1            5      ``N + 6`` (``v[n+1]``)
   Echo pass, 90 taps      0            5      94 (last write-back)
   History write           94           1      94
   Decoder ACS and trace   7            52     59 (``rx_bits_valid``)
   ======================  ===========  =====  ==================================

No memory read is issued in cycle 0, because the strobe is known only in that
cycle. The echo canceller keeps tap 0 and the history values ``t[n]``,
``t[n-1]`` and ``t[n-2]`` in registers and reads its memories from cycle 1.
The precoder reads its ``N`` words in cycles 1 to ``N``.

The work of a symbol ends at cycle 94 in every mode. ``symbol_cycles`` counts
the cycles from the one in which the symbol's strobe is captured to the last
write-back inclusive, so it is 95 for a symbol that starts with its strobe.
Cycles 95 onward, until the next strobe, are the host slot: no
read-modify-write of any coefficient memory is in flight there.

A strobe in the first cycle after the work has ended (cycle 95) is not an
overrun, and its symbol starts one cycle later. A strobe that arrives before
the work of the previous symbol has ended is still captured. It is counted in
the overrun register, and its symbol starts in cycle 96 of the previous one.
The wait is part of ``symbol_cycles``, so a strobe captured in cycle ``k``
(``k`` <= 95) of the previous symbol gives ``191 - k``, which is 96 at cycle 95
and 101 at cycle 90. The timing loop limits its phase step so that the strobe
interval stays at 96 cycles or more.

3.12 Coefficient Access
-----------------------

The host reaches a coefficient through the partition's 16-bit register bus and
a 32-bit holding register. A read of the low half loads the whole word into the
holding register, so a tap that adapts between the two halves is never torn.
A write of the high half stores the whole word. An access that selects the echo
canceller, the feedback filter or the FFE waits for the next host slot, whatever
its word, or is served at once when the partition is idle (not enabled, and no
symbol's passes in flight). After a disable in mid-symbol an access therefore
waits for the passes in flight. During BIST a coefficient access is
refused: it is acknowledged at once, a read returns zero, a write is dropped and
the refusal is flagged in the status register.

3.13 Memory BIST
----------------

``mbist_start`` asks the sequencer to stop at the next symbol boundary, or at
the end of a clear pass in progress. The
BIST engine then takes the three SRAMs through their BIST ports. It holds
``MEN`` and ``BIST_MEN`` low on both ports for one cycle before and one cycle
after each change of ``BIST_EN``, as the macro datasheet requires. It runs
March C- (``{w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}``) on
port A, then on port B, on all three SRAMs together, comparing each read with
the expected pattern. Afterwards it releases the SRAMs, the clear pass runs,
``mbist_done`` rises with ``mbist_fail`` set on any mismatch, and the
partition returns to idle with ``enable`` cleared.

3.14 Partition Units
--------------------

.. table::

   ====================  ===========  ============================================
   Unit                  Instance     Function
   ====================  ===========  ============================================
   ``rx_front``          u_rx         Port registers, echo subtraction, newest FFE
                                      tap, DFE subtraction, slicers, error, timing
                                      error detector, lock
   ``ffe``               u_ffe        FFE coefficients, sample line, partial sum
   ``echo_canceller``    u_echo       Echo pass, coefficient and history SRAMs
   ``feedback_filter``   u_fbf        DFE and precoder passes, coefficient SRAM
   ``trellis_decoder``   u_dec        Viterbi decoder, descrambler, ``rx_bits``
   ``tx_path``           u_tx         Nibble request, scrambler, encoder, mapper,
                                      symbol queue, shaping filter
   ``symbol_sequencer``  u_seq        Strobe handling, cycle count, clear pass,
                                      stop for BIST, clock-gate enables
   ``trx_regs``          u_regs       Register target, holding register
   ``trx_mbist``         u_mbist      March engine on the three SRAMs
   ====================  ===========  ============================================

4. Top
======

4.1 Timing Loop
---------------

The timing loop takes ``ted_value`` from ``u_trx_n0`` and ``u_trx_n1`` through
an input register in the northeast region. A pair is usable while its
``ted_valid`` has been seen within the last 200 cycles. ``nu`` is the count of
usable pairs.

Each ``ted_valid`` from a usable pair updates the loop once, with the error
``err`` and the gains divided by ``nu``, so the loop gain is the same with one
pair or two. With no usable pair, a local tick every 98 cycles advances the
phase by the held frequency term alone.

The phase is 24 bits, and its top 12 bits are the command, so one symbol
period is 4,096 command steps and one command step is 4,096 phase LSBs. A
larger ``phase_cmd`` samples later. The error counts in command steps, and
the frequency integrator ``f`` holds the step's frequency part with 8 more
fraction bits:

* ``f <= sat24(f + ((err <<< 12) >>> ki) / nu)``
* ``step = clamp(((err <<< 12) >>> kp) + (f >>> 8)) / nu, -limit * 4096, limit * 4096)``
* ``phase <= phase + step``

The step uses the updated ``f``, and ``sat24`` holds ``f`` within its 24-bit
range rather than letting it wrap. A pair counts as usable for 200 cycles,
counting the cycle of its error. The local tick comes when no pair is usable
and 98 cycles have passed since the last update. Errors of both pairs in one
cycle are applied ``u_trx_n0`` first, then ``u_trx_n1``, each with its own
``phase_valid``. The update of ``u_trx_n1`` is applied in the next cycle,
counts the pairs usable in that cycle, and the count since the last update
starts from it. Division by ``nu`` = 2 is an arithmetic shift by one.
``phase_cmd`` is ``phase[23:12]`` and ``phase_valid`` pulses for one cycle with
each update. An update in flight keeps the gains and limit that it was taken
with.

The count since the last update and the pairs' usable windows run while the
loop is disabled. An enable with no usable pair therefore ticks at once when
the tick period has passed since the last update.

A step at the limit moves ``phase_cmd`` by exactly ``limit`` steps. The default
of 32 steps, at up to two updates a symbol, moves a strobe by at most 1.53
cycles a symbol, which keeps every strobe interval at 96.6 cycles or more. The
frequency term reaches at most 8 command steps an update, or 1,950 ppm, in
steps of 0.06 ppm.

The loop delay is counted from the cycle in which a network-side partition
samples ``afe_rx_valid`` to the cycle in which ``phase_valid`` carries a
command that includes that error. Its budget is 30 cycles.

.. table::

   ================================================================  ======
   Segment                                                           Cycles
   ================================================================  ======
   Partition, ``afe_rx_*`` port register to ``ted_*`` port register  14
   Top, unbuffered route to the loop input register                   1
   Loop filter, phase accumulator, limit, ``phase_*`` register        6
   Margin                                                             9
   Total                                                             30
   ================================================================  ======

The design uses 8 of the partition's 14 cycles.

The loop's figures follow from the detector gain, measured on the model.
A partition in data mode at its reset settings, receiving the ``n0`` line
with the far end's pulse taken as the transmit shaping filter's response,
gives a mean ``ted`` of -0.90 per command step of late sampling. The
detector is linear to about 64 steps either side (``ted`` near 58), where
the PAM32 eye closes, and ``ted`` has 11 rms at lock. The loop delay, 16
cycles as measured, is well inside the strobe interval, so each command is
in force for the next sample. With the reset gains (``kp`` 3, ``ki`` 3) the
loop has the figures below.

.. table::

   ==============================================  ====================
   Figure                                          Value
   ==============================================  ====================
   Proportional gain an update, ``0.90 / 2^kp``    0.11
   Integral gain an update, ``0.90 / 2^(ki+8)``    4.4e-4 (damping 2.7)
   Bandwidth of the jitter transfer (-3 dB)        28 kHz
   Jitter transfer peaking                         0.24 dB
   Phase step settled to 5% and 1%                 21 and 333 symbols
   Peak phase error at a 100 ppm offset, no noise  3.3 command steps
   Frequency term range (tracking range)           1,950 ppm either way
   ==============================================  ====================

Errors within the detector's linear range give steps well under the limit,
which is reached only by a large error (``err`` above 256, or 512 with two
pairs).

4.2 Frame Format
----------------

A frame lasts 2 ms, 2,852 symbols or 2,852 nibbles. Its overhead of 16 bits a
frame is 8 kb/s, so the payload rate is exactly 5,696 kb/s.

.. table::

   ==============  =================================================
   Nibbles         Content
   ==============  =================================================
   0 and 1         Sync word ``0xB1``, nibble 0 holds bits 7 to 4
   2 to 2849       Payload, 2,848 nibbles (11,392 bits)
   2850            Overhead bits [1:0], then CRC bits [5:4]
   2851            CRC bits [3:0]
   ==============  =================================================

The CRC-6 uses ``x^6 + x + 1``, register reset to zero at nibble 2, with no
inversion, and covers the payload and the two overhead bits, most significant
bit of each nibble first. A frame of all-ones payload with overhead bits 00 has
the CRC ``0x13``. Overhead bit 1 is the section error flag, and bit 0 is passed
through: the transmit side latches both at the start of each frame, bit 0 from
nibble 2850 of the last received frame.

4.3 Frame Regenerator
---------------------

Each regenerator serves one direction of one pair. Its receive side hunts for
the sync word at nibble boundaries. Each match opens a candidate, up to 16 at a
time, and every candidate computes the CRC of the frame that follows its sync
word. A candidate is judged 2,852 nibbles after it opened. The frame goes in
sync there if the sync word appears again and the CRC is good, and otherwise
the candidate is freed. No candidate opens at a nibble where one was judged, so
a sync word that the payload repeats in every frame holds an entry for one
frame only and the hunt moves on. With payload words ``0xB1nn`` (``nn`` a
counter), which carry the sync word at every fourth payload nibble, the hunt
covers 64 nibbles a frame. For hunts started at every 50th nibble of a frame,
the model then reaches the true position within 132 frames.

In sync, the payload nibbles are packed four to a word into the jitter buffer
and the CRC is checked. A CRC error is counted and sets the section error flag
in the next frame that the transmit side starts. Sync is left, and the hunt
starts again at the next nibble, after two missing sync words in a row or four
bad CRCs in a row. Each such loss is counted once. A line cut gives at most two
bad CRCs before the second missing sync word, so with four a cut that follows a
frame with a CRC error is still left by its sync words. A false position is
kept if its frames all pass the CRC, which payload that repeats every frame
can give, or if they never fail it four times in a row, which payload that
repeats every few frames can give. With payload words ``0xB1B1`` throughout
and both overhead bits 0, for example, the frames seen from every 126th nibble
pass the CRC like the true ones, and a hunt that meets such a position first
stays there.

A CRC error in the frame after the first true sync word frees that candidate
at the second sync word, which then opens none. Sync is found at the fourth
sync word instead of the second.

The transmit side answers each ``tx_bits_req`` of its partition with a nibble
of its own frame, presented from the third cycle after the request until the
next request. Payload comes from the jitter buffer once it has reached its
start level, and is all ones before that and whenever the buffer is empty. The
SRAM read cannot meet the third-cycle presentation, so each payload word is
fetched one symbol ahead of its first nibble. While ``frame_enable`` is 0 the
transmit side sends all-ones nibbles and its frame restarts at nibble 0, and
the jitter buffer is emptied.

4.4 Jitter Buffer
-----------------

The jitter buffer is a FIFO of 256 16-bit words in a two-port 256x16 SRAM,
written on port B and read on port A. Reading starts when the buffer has
reached the start level (default 128 words) and, once started, continues;
every read of an empty buffer counts as an underflow. Accesses during the
clear pass or BIST are dropped without counting. A write to a full buffer is dropped and counted, and a read from an empty
one is not started and counted. The full and empty tests use the pointers of
issued accesses, so no port reads an address in the same cycle as the other
port writes it.

4.5 Register Port
-----------------

The host port is a four-phase request and acknowledge interface on
``clk_host``. Its command, address and write-data registers have no reset and
load only when a new request starts, so they stay stable through a host reset.
The request, once raised towards the core, is held until its acknowledge
returns, even if the host withdraws it. An acknowledge is passed to the host
only for a request that is still raised, and the next request starts only
after the previous acknowledge has fallen. The interface specification,
section 4, gives the full rules.

Core-domain requests go to the register file, which serves the top's registers
and forwards partition addresses over a 16-bit register bus. The status of the
northeast units (frame status, jitter-buffer status, loop phase and frequency)
is read through the northeast bus stage as well, and configuration enters the
northeast through a local register, so every path between the two regions runs
from a register to a register with no logic on either side. Partitions
``u_trx_n1`` and ``u_trx_c1`` are served from the southwest region. A single
pipelined bus runs up the centre channel to a bus stage in the northeast region
for ``u_trx_n0`` and ``u_trx_c0``.

4.6 Memory BIST Control
-----------------------

A write of the start bit starts every partition's BIST engine and runs March
C- on the four jitter-buffer SRAMs, as in section 3.13. Each jitter buffer
registers the BIST controls at its entry and compares its own reads, and
returns a registered mismatch flag, so the BIST controller in the southwest
drives the northeast SRAMs without a path across the die in one cycle. The status register
shows busy, done and a fail bit for each of the eight engines. The jitter
buffers are cleared afterwards.

4.7 Test Control
----------------

``test_mode`` selects ``clk_scan`` through the two clock muxes and holds both
synchronized resets inactive. ``scan_en`` drives the test enable of every clock
gate and the scan enable of every register. Each partition has five chains,
and the top four of its own, with at most 1,000 registers a chain. The
partition was planned at about 3,300 registers and was built with 4,530, so it
takes a fifth chain.

5. Floorplan
============

5.1 Partition
-------------

The partition's outline follows from its measured cell and macro area at the
52% utilization target. The echo canceller's history and coefficient SRAMs
stand along the north edge with their pins facing south, and the feedback
filter's SRAM stands along the south edge, mirrored so that its pins face
north. The datapath fills the band between them. An SRAM edge with rows
beside it stands clear of the TopMetal1 straps, so that the SRAM grid's vias
and the rails' via stacks never share a strap, and a diode stands beside each
input pin, the clock aside. The table below gives the routed partition of
release 2.0.1 (run 18).

.. table::

   ======================  ==========================================
   Item                    Value
   ======================  ==========================================
   Outline                 1,658.40 x 888.30 um (1,473,157 um2)
   Utilization, routed     52.3% (502,527 um2 of cells, 250,054 um2
                           of SRAMs)
   Routing layers          Metal1 to Metal5
   Supply pins             TopMetal1 straps, 11 um wide, full height,
                           45 in all, each rail at a 72.96 um pitch
   ======================  ==========================================

The partition's pins are grouped by interface as follows. The interface
corner is the north edge's east end, which in each of the four orientations
that the top uses lies against the pair's region or the die margin beside
it.

.. table::

   ==============================================  ============================  ========
   Pins                                            Place                         Layer
   ==============================================  ============================  ========
   ``afe_*``                                       West edge, centred            Metal3
   ``rx_bits*``, ``tx_bits*``, ``reg_*``,          North edge, east corner       Metal2
   ``mbist_*``, ``scan_*``, ``test_mode``
   ``ted_*``                                       East edge, south corner       Metal3
   ``clk_core``, ``rst_core_n``, ``cfg_customer``  East edge, centred            Metal3
   ==============================================  ============================  ========

TopMetal1 holds only the supply straps. The lanes between them, about 25 um
wide, are left to the top's signal wires.

5.2 Top
-------

The die holds two columns of two partitions, with a 40 um channel between
the columns and between the partitions of a column, a 30 um margin at the
die's edges and a region of top cells at the far end of each column. The
northeast corner holds a 400 um square keep-out with no cells, signal wires
or straps. The die is 3:2 to within the 0.42 um row grid: its width follows
from two partitions, two margins and a channel, and its height is two thirds
of that width.

The top's TopMetal2 supply pairs must cross the TopMetal2 lanes of both
columns (section 6), so the two columns must stand a whole number of lane
pitches apart. At 3:2, with each column against its margin, they would
stand 401.10 um apart, 91.70 um above three pitches of 103.135 um. Both
columns already touch their margins, so the offset can only fall, either
by a taller region or by a larger die. The west column therefore stands
91.56 um (the offset's remainder on the row grid) further south than its
margin allows, and the southwest region is that much lower. The southwest
region was chosen because its rows were the emptier: 32.9% against the
northeast region's 43.6% in release 2.0, and 50.8% against 46.2% after the
move. A die grown by 17.16 x 11.44 um would have met the outline goal of
7,860,000 um2 by only 2,229 um2 and left both regions emptier still. The
lanes of the two columns then differ by 0.15 um, which the top's pairs,
5 um wide in 26 um lanes, absorb.

The table below gives the partitions' places in release 2.0.1 (run 18),
each with its interface corner towards its pair's region.

.. table::

   ============  ==================  ===========
   Instance      Origin (um)         Orientation
   ============  ==================  ===========
   ``u_trx_n0``  (29.76, 1,267.56)   R0
   ``u_trx_n1``  (29.76, 339.36)     MX
   ``u_trx_c0``  (1,728.00, 958.02)  MY
   ``u_trx_c1``  (1,728.00, 29.82)   R180
   ============  ==================  ===========

The regions and their rows' utilization after routing, as the project's
floorplan check reads them, are given below (run 18).

.. table::

   ==========  ==================================  ====================  ===========
   Region      Box (um)                            Size (um)             Utilization
   ==========  ==================================  ====================  ===========
   Northeast   (1,728.00, 1,886.22) to             1,288.16 x 381.36     46.2%
               (3,016.16, 2,267.58)
   Southwest   (29.76, 9.66) to                    1,658.40 x 289.80     50.8%
               (1,688.16, 299.46)
   ==========  ==================================  ====================  ===========

The die is 3,416.16 x 2,277.24 um (7,779,416 um2). The northeast region
holds pair 0's frame regenerators and jitter buffers, the timing loop, the
northeast register stage and its reset synchronizer. The southwest region
holds pair 1's units, the register port, the register file, memory BIST and
test control. The channels and margins hold no cells, apart from the AFE
port buffers and their delay cells in strips of the west and east margins
level with each partition's AFE pins. The strip of 121.38 um between
``u_trx_n0`` and the north edge holds no cells. Signals route up to
TopMetal1 and cross the partitions there, between the partitions' supply
straps. The spare cells are spread over both regions on their own grid
(2.11% of the cell area, every cell within 150 um of a spare, run 18).

5.3 Clock Distribution
----------------------

``clk_core`` enters on the north edge beside the keep-out, and the core
clock select stands in the northeast region next to its pin. One tree below
the select serves every core register and the four partitions' clock pins,
in functional and test mode alike. ``clk_host`` and ``clk_scan`` enter on
the south edge, and the host clock select stands in the southwest region.
In test mode the host tree takes ``clk_scan`` through delay cells that bring
it to the core tree's mean arrival. The SRAMs' clock pins are joined to the
register tree after it is built.

6. Power Grid
=============

Both rails enter at six taps each on TopMetal2 edge rails, three on the
north edge (clear of the keep-out) and three on the south edge. North-south
current flows on TopMetal1, through the partitions' supply straps and the
top's own straps in the margins, channels and regions. The table below
gives the grid of the routed layouts of release 3.1.1 (run 25).

.. table::

   ===========  ===========  ============================================
   Level        Layer        Straps
   ===========  ===========  ============================================
   Partition    Metal1       Rails on the rows
   Partition    Metal5       1.2 um at a 37.8 um pitch; SRAM stripes of
                             2 um at a 10.08 um pitch over their pins
   Partition    TopMetal1    11 um at a 72.96 um pitch, full height
                             (45 in all)
   Partition    TopMetal2    Fill only, in bands between nine lanes of
                             26 um at a 103.135 um pitch
   Top          TopMetal1    4 um at a 60 um pitch outside the partitions
   Top          TopMetal2    21 VDD and VSS pairs of 5 um, 3 um apart, at
                             a 103.135 um pitch from 61.49 um, in the
                             partitions' lanes; edge rails of 7 um,
                             5 um apart in each pair (section 13)
   ===========  ===========  ============================================

The lanes repeat at a ninth of the partition's height plus one channel, so
that the two partitions of a column see the top's pairs at the same places,
and stand symmetric about the partition's middle, so that a mirrored
partition does too. The first lane of the four partitions stands at 61.550,
61.565, 61.415 and 61.430 um above a whole number of pitches, and the pairs
are centred on these.

Taps stand at a sixth, a half and five sixths of each edge rail's span, as
given below. The north rail's span stops at the keep-out.

.. table::

   ======  ======  ===============================  ========
   Rail    Edge    x (um)                           y (um)
   ======  ======  ===============================  ========
   VDD     North   502.695, 1,508.080, 2,513.465    2,269.83
   VSS     North   502.695, 1,508.080, 2,513.465    2,257.83
   VDD     South   569.360, 1,708.080, 2,846.800    19.41
   VSS     South   569.360, 1,708.080, 2,846.800    7.41
   ======  ======  ===============================  ========

The static drop limit of 2% at 1.25 times the workload's power is shared as
1.1% at the top and 0.5% in the partition at the workload's power. A flat
analysis of the merged grid of the top and its four partitions, fed at the
twelve taps alone (``make flat-drop``), gave 0.60% on ``VDD`` and 0.61% on
``VSS`` at 1.25 times the workload's power in run 18, and 0.48% and 0.49%
at the workload's power, below the 0.50% that the two levels' own analyses
add up to (0.45% at the top, 0.056% in the partition). The split therefore
stands.

7. Testbench
============

7.1 Runs
--------

The top-level testbench is written from this specification and checks the
design at its ports and registers. Each run starts from a power-on reset,
reads the identity and reset value of every register and loads the
precoder words. The runs of the sign-off list are given below with their
simulated time. The runs ``host_reset``, ``pair_retrain`` and ``jitter`` can
still be started alone; in the top's list they are replaced by
``traffic``, which aligns the payload once for all three. The partition's
sign-off list keeps the three runs.

.. table::

   ==================  ======  ============================================================
   Run                 Sim ms  Covers
   ==================  ======  ============================================================
   ``workload``        6.07    Payload on all four directions through the hunt with false
                               sync words, receive sync at the second true sync word, first
                               regenerated frame at the first nibble request, rate over one
                               whole frame (``payload_kbps``), loop delay,
                               ``symbol_cycles``, transmit samples bit for bit
   ``activation``      0.84    600 symbols of training against the reference model:
                               ERROR_LEVEL, lock and DFE taps
   ``min_interval``    0.16    Strobes 96 cycles apart, SYMBOL_CYCLES of 95, one early
                               strobe counted in OVERRUN and its clear
   ``traffic``         3.64    Host resets in mid-traffic and the first access after each,
                               pair 1 cut and retrained with the loop's update count and step
                               limits of 0 and 1, jitter-buffer overflow and underflow with
                               ``u_trx_c0`` stopped, all-ones filler, recovery, frames off
   ``core_reset``      0.37    Core reset with a write in flight, first access after the
                               clear pass, quiet ports, reset during BIST
   ``coef_access``     0.87    Coefficient access while taps adapt: no torn read, exact
                               read-back, refusal during BIST, one FFE step tap by tap, and
                               the edge of the host slot on every memory, twin against twin
   ``bist``            0.17    BIST in traffic, refusals, clear afterwards, restart
   ``frame_errors``    10.57   CRC error and section error flag, sync loss on a cut line,
                               loss and regain after a far-end restart, ``frame_enable``
                               rising inside a sync word
   ``host_withdraw``   0.14    Withdrawn requests, local phase ticks, host reset just before
                               the core takes a write
   ``loop_steps``      0.21    Loop registers and each phase command bit for bit, a step
                               limit of 2, test mode
   ==================  ======  ============================================================

7.2 Mutants Without a Port Sequence
-----------------------------------

The mutants below, drawn by the sign-off command at either level, change no
output under any input sequence that the ports allow, for the reasons
given. The reasons are argued from this specification, not proved. Where a
test of the project fails on the mutant, the reason names it.

.. table::

   ===============================================  ==========================================================
   Mutant                                           Reason
   ===============================================  ==========================================================
   ``tx_path``: nibble loaded except in cycle 4     ``tx_bits`` is loaded in cycle 2 of a symbol and held
                                                    until cycle 2 of the next one, and symbols start at
                                                    least 95 cycles apart. The nibble taken in cycle 3 is
                                                    therefore the one of cycle 4, and the encoder uses it
                                                    only in cycle 5.
   ``feedback_filter``: ``coef_a_men`` without      The enable is recomputed from registers that the reset
   reset                                            clears, so it can stay high only up to the first clock
                                                    edge in reset. That edge reads port A once. No pass
                                                    uses port A data before reading it again, and the
                                                    clear pass writes port B only.
   ``sync_cell`` of ``u_rst_ne``: first stage       The northeast region leaves reset one cycle before the
   without reset                                    southwest. Every unit it releases starts a clear pass
                                                    and then stays idle until a register write enables it.
                                                    A request held across the reset is served one cycle
                                                    earlier, but only through the clock crossing, and no
                                                    latency of that path is specified. With ``clk_core``
                                                    started only after the release, the first stage is
                                                    unknown there, and the four-state reset check's run in
                                                    that mode fails at the partitions' reset pins.
   ``reg_file``: ``sw_wait`` set instead of         The flag is only read together with an acknowledge of
   cleared                                          ``u_trx_n1`` or ``u_trx_c1``. A partition acknowledges
                                                    only a request of its own, and the register bus carries
                                                    one request at a time, so no acknowledge arrives while
                                                    the flag would differ.
   ``tx_shaping_filter``: ``run & ~start`` stuck    The products differ only after a disable during a sum,
   at 1 in ``product_valid``                        whose accumulator is cleared in the next cycle anyway,
                                                    or after a start that follows an enable within nine
                                                    cycles. Requests come at least 12 cycles apart and the
                                                    symbol queue is flushed while ``accept`` is low, so the
                                                    stale product is zero and the sample it writes is the
                                                    zero already held.
   ``trx_mbist``: engine clock gate enable stuck    Every register behind the gate holds its IDLE value
   at 1                                             while BIST is idle, so a free-running clock changes
                                                    power only. The planted fault ``engine-clock-on`` of
                                                    ``tests/mbist`` counts the gated clock's edges and
                                                    fails on it.
   ``echo_canceller``: history write enable or      The extra port B writes rewrite a word with the value
   stream read enable held high                     it holds, and the extra idle reads are replaced before
                                                    their data is used. ``tests/echo_ports`` checks the
                                                    SRAM enables in every cycle and fails on both.
   ``feedback_filter``: ``coef_b_addr`` loaded      The address is loaded in every idle cycle and held in
   when no host grant                               the grant cycle. The grant comes at least two cycles
                                                    after ``coef_addr`` is loaded, and at least six idle
                                                    cycles after the last DFE write-back or clear, so the
                                                    held address equals ``coef_addr``. An access left
                                                    waiting in the engine across BIST would show it, but
                                                    the host port cannot start BIST while a coefficient
                                                    access is unacknowledged.
   BIST compare stuck at 0 (partition engine and    Only a faulty memory exercises the compare, and the
   jitter buffer)                                   ports cannot inject one. The memory BIST unit test
                                                    (``tests/mbist``) plants stuck-at, coupling and
                                                    address faults and sees each compare fail.
   ===============================================  ==========================================================


8. Release 1.1
==============

8.1 Reason
----------

The sync-loss counter of each frame regenerator saturates at 255 and has no
clear. After a long outage the host can therefore no longer see new losses
between two polls. Release 1.1 adds a sticky flag that the host can clear,
and makes the change by a metal-only ECO on the released top, so that the
spare cells placed for this purpose serve a real change.

8.2 Change
----------

FRAME_STATUS[d] (top address 0x008 + d) gains bit 1, ``sync_lost``. It is
set in every cycle in which the regenerator of direction ``d`` leaves sync,
which is the event that the sync-loss counter counts, whether or not the
counter has saturated. A host write with ``wdata[1]`` = 1 clears it, and a
loss in the cycle of that clear wins, so the bit stays set. Writes leave
every other field unchanged. ``rst_core_n`` clears the bit, while
``rst_host_n`` and ``frame_enable`` falling leave it as it is. The interface
specification, sections 3.4 and 4.3, gives the register and the outcome of
every case.

8.3 Register Path
-----------------

The status of directions 0 and 1 is read in the northeast through the
registered bus stage. In release 1.0 only reads of 0x008 and 0x009 took
that path, and writes ended at the register file in the southwest. Release
1.1 sends writes of 0x008 and 0x009 over the same bus. The northeast stage
decodes the clear from its registered command and acknowledges the write,
which then takes six core cycles instead of one. Writes of 0x00A and 0x00B
are decoded in the southwest. No signal crosses the die outside the
existing bus.

8.4 Layout
----------

The partition is not touched. At the top, each flag is a spare
``sdfrbpq_1`` beside its own regenerator, and its set, clear, decode and
read-back logic is built from spare gates of the same region. The flags are
placed as follows.

.. table::

   =========  ===========  =========  ======================  =============
   Direction  Regenerator  Region     Clear decoded in        Reset net
   =========  ===========  =========  ======================  =============
   0          ``u_fr0``    Northeast  ``u_bus_ne``            ``rst_ne_n``
   1          ``u_fr1``    Northeast  ``u_bus_ne``            ``rst_ne_n``
   2          ``u_fr2``    Southwest  ``u_regs``              ``rst_sw_n``
   3          ``u_fr3``    Southwest  ``u_regs``              ``rst_sw_n``
   =========  ===========  =========  ======================  =============

Every cell stays in place, fill, decap, tie cells and unused spares
included. Each flag takes a leaf of the core clock tree that passes no
clock gate and has fanout to spare. The gated branches near a regenerator
are enabled by payload and closed at the frame position where a loss is
detected, so a flag clocked from one of them would never set. The reset
net of its region and a ``scan_en`` net are chosen the same way, below the
Liberty fanout limit of 8. Each flag is stitched into the nearest top chain
of the core clock, which stays under 1,000 registers. Setup and hold are
closed at both corners with 5% OCV using spare buffers only.

The masks that change are the top's routing metal and via layers, at most
Metal1 to TopMetal1 with the vias between them, and their fill. The base
layers, TopMetal2 and TopVia2 stay as released. As built, the ECO changed
Metal1 to Metal5 and the vias between them only: no rerouted net touches
TopMetal1, and the frozen check holds TopVia1, TopMetal1, TopVia2 and
TopMetal2 as released (run 13).

8.5 Spare Share
---------------

The top holds 7,278 um2 of spares in 344,819 um2 of cells (2.11%), which is
382 um2 above 2%. The four flip-flops take 254 um2 and their logic at least
145 um2 more, so at most 1.995% stays unused, and the spares that are used
no longer have tied inputs. A metal-only change cannot add spares. The
spare check of the ECO level therefore counts unused spares only, and a
share under 2% stands as a listed miss with its figure and this reason.

8.6 Repository
--------------

Release 1.0's RTL, testbench, model and flow scripts stay as they are, so
that make rebuilds the released routed top. The change to the RTL, the
testbench and the model is kept as patches in ``eco/``, which ``make
eco-sources`` applies to a copy under ``build/eco``. The ECO is a scripted
stage on the rebuilt routed top, and it writes its own database, netlist,
DEF and filled GDS.

The ECO level's sign-off configuration, ``signoff/itacare_eco.toml``,
includes the same limits as the release top. It synthesizes the patched
copy as the reference for the equivalence proof, and runs the patched
testbench on the ECO's netlist. Its frozen table starts from the rebuilt
release layout and holds ports, pins, pin order, outline and base layers.
Its list of layers names those that must stay as released, at least
TopMetal2, TopVia2 and their fill, and its goals allow no cell added,
removed or moved. ``make signoff`` runs the partition, the release top and
the ECO top, and the hand-off views of release 1.1 come from the ECO's
database.

Release 2.0 folds the patches into ``rtl/``, ``tb/`` and ``model/`` and
removes ``eco/``, the ECO level and the targets that applied the patches
(section 9.5). Release 1.1 is rebuilt from its own commit.

8.7 Tests
---------

A loss needs a hunt and two missed sync words (or four bad CRCs), at least
four frames of 280,000 core cycles, so 255 losses take about 3 x 10^8 cycles. The
saturated counter and a loss in the clearing cycle are therefore out of
the top-level testbench's reach, and a unit test covers them. The flag
phase lengthens ``traffic`` from 3.64 to 6.33 ms of simulated time.

.. table::

   ====================  ==================================  ================================================
   Test                  Level                               Covers
   ====================  ==================================  ================================================
   ``traffic``           Top-level testbench, patched RTL    A loss and its clear on direction 0 (northeast)
                         and the ECO's netlist               and direction 2 (southwest)
   ``tests/eco_flag``    Patched frame regenerator and       A loss after saturation, a loss in the clearing
                         flag logic, fed one nibble a        cycle, a write with ``wdata[1]`` = 0,
                         cycle                               ``frame_enable`` falling in sync, each reset
   ====================  ==================================  ================================================

8.8 What Was Run
----------------

The figures of release 1.1 come from run 13: ``make signoff`` on a clean
checkout of commit ``f2c0423``, which rebuilt every level and ran the
sign-off command on the partition, the release top and the ECO top, and
every project check on both tops. The unit test's figures come from a run
of ``tests/eco_flag`` in the clone of the same commit in which the landing
checks passed.

.. table::

   ======================================================  ==================================================
   Check                                                   Result
   ======================================================  ==================================================
   ``tests/eco_flag``                                      Pass: 2,310,344 cycles, 266 losses (52 in a
                                                           clearing cycle), 225 clears, flag equal to the
                                                           model in every cycle; fails with the flag set
                                                           from the counter's increment condition (13 of
                                                           1,471 checks) and with a clear that beats a loss
   ``traffic`` on the patched RTL                          Pass, 0 errors; directions 0, 2 and 3 set,
                                                           cleared by a northeast write, a southwest write
                                                           and the core reset
   Testbench on the ECO's netlist                          Pass: all ten runs from three random starts and
                                                           all ones, memory BIST among them
   Equivalence of the ECO's netlist with the patched RTL   Pass: 94 outputs, 2,774 registers, 956 SRAM
                                                           inputs
   Setup and hold, every mode, slow and fast corners       Pass, 60 of 60: setup +0.483 ns (func, slow),
                                                           hold +0.064 ns (shift and capture, fast)
   Slew, capacitance and fanout                            Pass, 28 of 28
   Frozen check: cells added, removed and moved            0, 0 and 0 (0 resized); 198 nets rerouted
   Frozen check: layers held as released                   Base layers, TopVia1, TopMetal1, TopVia2,
                                                           TopMetal2: 0 changes. GDS: Metal1 to Metal5,
                                                           Via1 to Via4 and the fill of Metal2 to Metal5
                                                           changed (``make mask-diff``)
   Unused spare share (listed miss) and worst distance     1.67% (5,746 of 344,819 um2), 130.8 um
   Top scan chain lengths                                  693, 695, 695 and 691 registers, all flush
   DRC and LVS on the filled GDS                           Pass (3 of 3 and 11 of 11 items)
   ======================================================  ==================================================

9. Release 2.0
==============

9.1 Reason
----------

The regenerator sits mid-span and is powered over the line, so its power
comes out of the span's budget. Release 2.0 is the next full-mask revision.
It carries release 1.1's change in its sources and lowers the workload's
power by at least 10% at each level: at most 27.39 mW for the partition
(30.43 mW in release 1.1) and at most 117.95 mW for the top (131.06 mW).
The function, the ports, the outline rules and every other target of
release 1.1 are kept, and every measure is bit-exact, so the model and the
locked testbench and vectors are unchanged.

The figure is the sign-off power check's ``power_mw``: the testbench's
``workload`` run on the final netlist with extracted parasitics, at
140 MHz and the typical corner. The partition's figure is that of
``u_trx_n0``, and the top counts it for each of its four partitions.

9.2 Where the Power Goes
------------------------

The tables below split release 1.1's sign-off power (run 13) by kind and by
unit, as ``make power-breakdown`` reads the check's per-instance report.
Cells whose names were flattened are given to the unit of the registers
they feed, and clock buffers to the unit of their sinks.

.. table::

   ==============  =========  ========  ==========  =========
   Kind            Partition  Share     Top's own   Share
                   mW                   logic mW
   ==============  =========  ========  ==========  =========
   Clock           4.73       15.5%     3.97        42.5%
   Sequential      9.80       32.2%     5.26        56.4%
   Combinational   3.16       10.4%     0.10        1.1%
   SRAMs           12.74      41.9%     0.00        0.0%
   Total           30.43      100%      9.34        100%
   Leakage         0.05       0.2%      0.04        0.4%
   ==============  =========  ========  ==========  =========

Leakage is counted within the other rows. The top's 131.06 mW is its own
9.34 mW and four times the partition's 30.43 mW.

The partition's units take the following power in release 1.1.

.. table::

   ======================  =====  =====  ==========  =============  =====
   Unit                    Total  Clock  Sequential  Combinational  SRAM
   ======================  =====  =====  ==========  =============  =====
   Echo canceller          7.04   1.53   3.89        1.62           --
   Echo coefficient SRAM   7.09   --     --          0.10           6.99
   Echo history SRAM       3.39   --     --          0.03           3.36
   Feedback filter         3.85   1.12   2.19        0.55           --
   Feedback SRAM           2.40   --     --          0.01           2.39
   Trellis decoder         1.54   0.50   0.86        0.18           --
   FFE                     1.42   0.41   0.63        0.38           --
   Partition registers     1.26   0.42   0.83        0.00           --
   Transmit path           1.23   0.38   0.62        0.22           --
   Memory BIST             0.60   0.16   0.44        0.00           --
   Receive front end       0.32   0.14   0.16        0.02           --
   Symbol sequencer        0.25   0.06   0.19        0.01           --
   ======================  =====  =====  ==========  =============  =====

The top's own logic takes the following power in release 1.1.

.. table::

   ============================  =====  =====  ==========
   Unit                          Total  Clock  Sequential
   ============================  =====  =====  ==========
   Frame regenerators (4)        4.19   1.75   2.42
   Jitter buffers (4)            2.84   1.05   1.78
   Timing loop                   0.69   0.29   0.36
   Register file                 0.38   0.17   0.21
   Memory BIST control           0.34   0.06   0.28
   Host port                     0.26   0.17   0.09
   Clock to the partitions       0.44   0.44   --
   ============================  =====  =====  ==========

Each SRAM port's accesses in a symbol of the workload were read from the
duty of its enables in the sign-off check's activity (one symbol is 98.8
cycles, 1.417 Msymbol/s).

.. table::

   ======================  ==========  ===========================  ==============
   SRAM                    Port        Accesses a symbol            Symbol
   ======================  ==========  ===========================  ==============
   Echo coefficient        A           89 reads                     ``R_ca``
   Echo coefficient        B           90 write-backs               ``W_cb``
   Echo history            A           91 stream reads              ``R_ha``
   Echo history            B           89 update reads, 1 write     ``R_hb``, ``W_hb``
   Feedback coefficient    A           80 precoder reads            ``R_fa``
   Feedback coefficient    B           none in data mode            --
   Jitter buffers (top)    A, B        under 0.01                   --
   ======================  ==========  ===========================  ==============

The echo canceller keeps tap 0 in a register, so port A of its coefficient
SRAM reads 89 words, not 90. In release 1.1, 85.7% of the partition's 4,518
registers and 65.0% of the top's 2,771 have a clock gate in their clock
path. Most of them sit behind the pass gates of the filters, which are open
in about 94 of every 98 cycles, so the structural share overstates the
clock cycles that are suppressed.

9.3 Measures and Estimates
--------------------------

Each measure's saving was estimated from release 1.1's per-instance power
before it was made. The register estimates take a register as costing its
release 1.1 power while its clock runs, about 0.14 uW when gated, and
about 2.1 uW for each clock gate. The SRAM estimates take 14.2 pJ for a
read of a 256x16 port.

.. table::

   ==  ================================================  =================  ==========
   #   Measure                                           Estimate, mW a     Judged at
                                                         partition
   ==  ================================================  =================  ==========
   1   History reads: port B of the history SRAM only    1.71               Placement
       writes, and the update takes its sample from
       the stream two words ahead (91 reads fewer)
   2   Register clock enables: gates inferred by         2.5 to 4.1 (all    Clock tree
       synthesis on every enable of four bits or more,   enable registers
       and gates at the grain of a tap or stage in the   clocked every
       echo canceller, feedback filter, decoder,         cycle)
       transmit path, sequencer, receive front end,
       partition registers and BIST
   3   Operand isolation: FFE and feedback filter        0.10               Placement
       multipliers stopped in cycles whose product is
       unused; the echo canceller's multipliers not
       changed (0.014 mW at most)
   4   Clock tree: skew limit set from hold              0.1 to 0.3         Clock tree
   5   Cell sizing: recovery after the clock tree's      0.15 to 0.3        Clock tree
       repair, down to 0.55 ns of setup slack
   ==  ================================================  =================  ==========

The estimates add to between 4.6 and 6.5 mW a partition, so they reach the
3.04 mW that 10% needs. The estimates of measures 1 and 2 overlap where a
register that measure 1 removes was also a gating candidate. At the top the
same measures must take about 1 mW from its own 9.34 mW once the four
partitions have reached their target: the frame regenerators, jitter
buffers, BIST control and register file get gates of their own, since the
synthesis of the top, whose estimate misses the clock before layout in the
jitter buffers, keeps the multiplexers of most enables.

9.4 Clock Gates and Scan
------------------------

Synthesis turns every register enable of four bits or more into a
``sg13g2_slgcp_1`` gate with its test enable tied low, and the scan swap
joins that test enable to ``scan_en``, as the gates written in the RTL
have it. In shift mode every gate is therefore open, and the chains pass
the new gated branches as they pass the old ones. An enable that reset
leaves unknown keeps its multiplexer beside a gate that the reset holds
open. The gates written in the RTL for release 2.0 use ``clock_gate``,
which holds its gate open in reset for the same reason.

The partition's clock tree is built with a skew limit of 0.25 ns, where
release 1.1 used 0.15 ns. The limit was set from hold in the functional
mode at the fast corner and in shift mode: at 0.25 ns the tree takes less
power, the hold buffers that it needs more are counted in, and sign-off
hold stays above +0.06 ns (run 15). The top keeps 0.15 ns.

9.5 Repository
--------------

From release 2.0 the repository builds its own release only. The commit that
folded release 1.1's patches into ``rtl/``, ``tb/`` and ``model/`` removed
``eco/``, ``make eco-sources`` and every target that applied the patches,
the ECO level's configuration, its pending row and its place in ``make
signoff`` and the landing checks. The general steps of a metal-only ECO stay
as ``make eco-stage``, which takes the patch logic, its points and its
regions as settings, and ``make mask-diff``, which compares two GDS files.
The unit test of the sync-loss flag builds ``rtl/top/frame_regen.sv``
itself.

Releases 1.0 and 1.1 are rebuilt from their own commits. Their sign-off
there differs from their release runs only in the lock check, which
compares their testbench with the one locked for release 2.0.


9.6 Results
-----------

The table gives the workload's sign-off power of release 2.0 against
release 1.1 (runs 13 and 16). Both levels reach the target.

.. table::

   ==============  ==============  ==============  ==============  ==============
   Kind            Partition 1.1   Partition 2.0   Top's own 1.1   Top's own 2.0
   ==============  ==============  ==============  ==============  ==============
   Clock           4.73            3.47            3.97            2.10
   Sequential      9.80            6.42            5.26            1.09
   Combinational   3.16            3.05            0.10            0.11
   SRAMs           12.74           11.01           0.00            0.00
   Total           30.43           23.96           9.34            3.30
   ==============  ==============  ==============  ==============  ==============

.. table::

   ===========  ===========  ===========  ==========  ========
   Level        Release 1.1  Release 2.0  Target      Change
   ===========  ===========  ===========  ==========  ========
   Partition    30.43 mW     23.96 mW     27.39 mW    -21.3%
   Top          131.06 mW    99.15 mW     117.95 mW   -24.4%
   ===========  ===========  ===========  ==========  ========

The top's figure is its own 3.30 mW and four times the partition's 23.96
mW. The other three partitions were estimated with ``make power-estimate``
on the partition's clock-tree database, each with its own activity from
the same workload run (run 16): 21.93 mW (``u_trx_n1``), 22.00 mW
(``u_trx_c0``) and 21.89 mW (``u_trx_c1``) against 21.94 mW for
``u_trx_n0``, so the four lie within 0.5% of each other and counting
``u_trx_n0`` four times stands. The estimate itself reads 8% below the
sign-off check on the same partition, mostly in the registers, as the
calibration of run 14 found on release 1.1.

The saving by unit of the partition is in run 15. The history reads took
1.75 mW, the clock gates inferred by synthesis 2.64 mW of register and
clock power, the gates written into the RTL about 2.0 mW more, and the
tree's skew limit 0.16 mW. Cell sizing saved 0.015 mW, because the timing
repair after the tree already sizes every cell for area where a path has
slack. In the workload, 98.2% of the partition's 4,534 registers and
92.9% of the top's 2,776 now have a clock gate in their clock path, against
85.7% and 65.0% in release 1.1.

Run 17, the release run on a clean checkout, gave the same figures and
``SIGNOFF PASS`` at both levels under the release bars.

9.7 Host Input Hold
-------------------

In shift and capture mode the host inputs (``host_req``, ``host_we``,
``host_addr``, ``host_wdata``) are launched from a reference register near
the mean ``clk_scan`` arrival and captured by the host registers. The
reference's clock comes from the ``clk_scan`` pin on the south edge to the
core clock select in the northeast and then down the core tree, over 4 mm
of wire, mostly on Metal4 and Metal5. The host registers' clock stays in
the southwest and is mostly the test clock balance's delay cells.
Estimates before routing price the long wires higher than extraction does,
so after routing the reference arrives earlier while the host registers'
clock hardly moves, and the hold margin left by the repair at global route
is lost.

The top of release 2.0 was rebuilt without the host delay cells (run 19)
and reproduced run 16's failing figure exactly (-0.017382 ns at
``host_addr[13]``, 11 of 6,210 endpoints). The table gives the path
``host_addr[13]`` to ``u_host.addr_in[13]`` at the fast corner in shift
mode, as ``make host-hold-trace`` splits it, in ns. The sign-off row and
the sign-off parasitics come from ``signoff run signoff/itacare.toml
--only timing`` on the same build.

.. table::

   ====================  ========================  =======================  =========  =====  =========  ======
   Parasitics            Constraints and corners   Reference register       Reference  Data   Capture    Slack
                                                                            arrival    path   arrival
   ====================  ========================  =======================  =========  =====  =========  ======
   Global route          Flow, slow and fast       ``u_jb2.u_ram.u_macro``  2.271      0.649  2.705      +0.267
                                                   ``/B_CLK`` (SRAM)
   Flow extraction       Flow, slow and fast       the same                 1.975      0.623  2.667      -0.017
   Flow extraction       Shift mode, fast          ``u_mbist``              2.092      0.623  2.667      +0.100
                                                   ``.trx_done_in[3]``
   Sign-off extraction   Shift mode, fast          ``u_regs``               1.943      0.596  2.606      -0.016
                                                   ``.bus_rdata[16]``
   Sign-off extraction   Sign-off timing check     ``u_fr2``                1.941      --     2.606      -0.017
                                                   ``.hunt_phase[7]``
   ====================  ========================  =======================  =========  =====  =========  ======

From global route to the flow's extraction, with the same reference, the
slack fell by 0.284 ns. The reference arrival fell by 0.296 ns, of which
0.208 ns lay between the ``clk_scan`` pin and the core clock select and
0.088 ns in the core tree. That feed is a signal net, buffered by the
flow's repair with ``sg13g2_inv_1``, ``sg13g2_inv_4`` and ``sg13g2_buf_2``
cells whose delay follows their wire load. Its longest segment (1.6 mm on
Metal4) was estimated at 395 fF and 1,066 ohm at global route and extracted
at 217 fF and 722 ohm. The data path lost 0.026 ns, and the host registers'
clock came 0.038 ns earlier, which helps hold. Sign-off's fast extraction
takes the capacitance at 0.88 times the nominal one that the flow
extracts, and cost a further 0.116 ns in the same way.

The other candidates were ruled out or found to work the other way:

- Corners. Analyses with both corners loaded, as the flow runs, and with
  the fast corner alone gave the same figures to 0.1 ps at every stage. No
  generated or divided clock lies on these paths.
- Host clock select and balance cells. Together they moved by 0.008 ns
  from global route to extraction and by 0.034 ns more at sign-off, both
  times towards earlier capture.
- Reference register. The flow fixes its reference once, when it reads the
  constraints after the clock tree with both corners loaded, and it chose
  an SRAM clock pin, which sign-off's choice leaves out. On the routed top
  that pin arrives 0.117 ns before sign-off's choice, so the flow's final
  figure is pessimistic by about as much as its nominal extraction is
  optimistic, and matched sign-off by chance. At global route it was
  0.154 ns pessimistic, so it does not explain the loss.

With the three delay cells on each input (release 2.0) the same path reads
as follows, from the same target on release 2.0's own build and from run
16's sign-off check.

.. table::

   ===============================  ======================  ======================
   Analysis                         Without delay cells     Release 2.0
   ===============================  ======================  ======================
   Flow, global route estimate      +0.267 (worst +0.250)   +0.450 (worst +0.437)
   Flow, extracted                  -0.017 (worst -0.017)   +0.129 (worst +0.117)
   Sign-off timing check, worst     -0.017                  +0.151
   ===============================  ======================  ======================

The fix for a later release is to drive the ``clk_scan`` feed to the core
clock select with clock buffers under the trunk rule, so that its delay
follows the wire estimate little, and to repair hold on the host inputs
after detailed routing on extracted fast-corner parasitics. Neither was
tried, and the delay cells stay.

10. Release 2.0.1
=================

10.1 Reason
-----------

Release 2.0 moved the top's die height by up to half a TopMetal2 lane pitch
so that the lanes of both columns line up, which left the die at 3,416.16 x
2,288.58 um (1.493:1) against the 3:2 outline of section 5.2. Its release
run (run 17) was stopped after the top's verdict, before the four-state
reset check, the flat drop and the hand-off views. Release 2.0.1 restores
3:2 and completes the release run. The design, testbench and partition
layout are those of release 2.0.

10.2 Changes
------------

The die is 3:2 to within the row grid, and the columns' lanes are lined up
by moving the west column, as section 5.2 derives. The regions, spare grid,
supply taps and the drop analysis's supply sources follow from the new top
(sections 5.2 and 6). The project's floorplan check holds the die to 3:2
within the row grid, and its test shows it failing on release 2.0's die.

``make signoff`` runs each step as a target of its own and records its
verdict, start and time. Steps that do not depend on each other run side by
side with a pinned thread count: the partition's sign-off (eight cores)
while the top is laid out and its project checks and flat timing run (four
threads), and then the top's sign-off (eight cores) beside a run of the
top's power check alone and the flat drop (four threads). The flat drop
reads the top's instance power from that run, so that it does not wait for
the top's DRC.

The top's cell area rose by 2.7% with the denser southwest region (fanout,
slew, hold and clock buffers), beyond the record check's 2%, so its
recorded figures were renewed by a run of their own before the release run
that judged them (run 18).

10.3 Results
------------

The release run (run 18) reached its summary with SIGNOFF PASS at both
levels and every project check passing, in 125 minutes on a clean
checkout. The table gives the top's figures against release 2.0 (runs 17
and 18). The partition's are unchanged.

.. table::

   ==========================  ==================  ==================
   Figure                      Release 2.0         Release 2.0.1
   ==========================  ==================  ==================
   Die                         3,416.16 x          3,416.16 x
                               2,288.58 um         2,277.24 um
   Aspect                      1.493:1             1.500:1
   Cell area                   342,631 um2         352,032 um2
   Power, workload             99.15 mW            99.28 mW
   Setup slack, slow           +0.735 ns           +0.687 ns
   Hold slack, fast            +0.151 ns           +0.162 ns
   Static drop, top            0.45%               0.45%
   Flat drop at 1.25 times     0.61%               0.60% and 0.61%
   Spare area, worst distance  2.16%, 123.4 um     2.11%, 126.6 um
   ==========================  ==================  ==================

11. Release 3.0
===============

11.1 Reason
-----------

Some line cards derive the core clock from a synthesizer plan that gives
160 MHz. Release 3.0 is a speed grade of release 2.0.1 for them. One GDS
serves both grades, with the outline, pins, power grid and function of
release 2.0.1, so that it drops into the same place in a chip. The locked
limits and testbench state the 140 MHz specification and bind the mode
``func`` as before. The 160 MHz grade is the project's own mode ``func160``
at both levels.

11.2 Modes and Constraints
--------------------------

``func`` stays the first mode, so the workload's power and the static drop
of the main sign-off runs stay at 140 MHz. ``func160`` follows it. Its
constraints are those of ``func`` with ``CORE_PERIOD`` set to 6.250 ns, so
the uncertainty (0.2 ns setup, 0.05 ns hold), the 5% derate, the corners and
the top's port budgets in nanoseconds are the same: AFE ports 2.9 ns in and
out, phase command 3.2 ns, register port 20 ns on the 25 MHz host clock,
drivers and loads as in ``func``. ``shift`` and ``capture`` are unchanged.

Synthesis and layout are timed at 6.25 ns alone. The partition's port
budgets are split again for that period, and the 140 MHz split of the reset
and the strap is set so that the partition keeps the time it takes at
6.25 ns with the 0.25 ns setup target on top. The table gives the top's
share of the period at each grade. The partition has the rest.

.. table::

   ==================================  ==========  ==========
   Partition ports                     7.142 ns    6.250 ns
   ==================================  ==========  ==========
   AFE (``afe_*``)                     3.2         3.2
   Register read data and acknowledge  3.5         4.8
   Reset and strap (``rst_core_n``,    3.0         2.4
   ``cfg_customer``)
   Every other port                    3.5         3.1
   ==================================  ==========  ==========

The crossing bounds are set again from their schemes. A path that the core
clock takes (host to core, and the resets, which reach only their
synchronizers) is bounded by one core period, 6.25 ns at 160 MHz. A path
that the host clock takes, and the scan ports, keep the 7.0 ns of the
140 MHz grade, since the host clock is the same in both grades.

The sign-off command judges ``func160`` in its slack, clock and constraint
checks as it judges the other modes, and ``make flat-timing`` times it at
the slow and fast corners across both levels.

11.3 Function at 160 MHz
------------------------

The symbol work counts in cycles from each strobe and is the same at both
clocks. At 160 MHz a symbol period is 112.2 cycles, the timing loop's phase
step moves a strobe by up to 1.75 cycles, and a host clock is 6.4 core
cycles. Two constants of the timing loop stand for times: the local tick of
holdover, every 98 cycles, and the 200 cycles for which a pair counts as
usable. At 160 MHz they would make a held frequency run 14.5% fast and
drop a pair after one missed strobe. Both are fields of the top register
LOOP_TIMING at 0x007, whose reset values keep release 2.0.1's behaviour.
A 160 MHz line card writes 0x00E40070, as the interface specification,
section 3.5, derives. The function, the cycle table, the ports and every
other register are those of release 2.0.1, so ``symbol_cycles`` stays 95
and ``loop_latency_cycles`` 16. Section 11.5 lists every other constant in
cycles with its meaning at both clocks, and none of them needs a register.

The 160 MHz clock-plan test (``tests/clock160``) runs the top's RTL on a
6.25 ns core clock with strobes 112.2 cycles apart and LOOP_TIMING written.
Its runs and checks are given in the table below.

.. table::

   =================================  ============================================================
   Run                                Checks
   =================================  ============================================================
   Workload, BIST, core reset         The locked testbench's runs, with the clear pass and BIST;
                                      it prints ``symbol_cycles`` 95, ``loop_latency_cycles`` 16
                                      and ``payload_kbps`` 5,696
   Timing loop in closed loop         The loop's RTL against the model at +100 and -100 ppm,
                                      with holdover keeping the held frequency, one withheld
                                      strobe keeping its pair usable and a missed symbol, each
                                      checked in time
   Coefficient access                 528 host reads and writes at set cycles of the schedule
                                      on all four partitions, from five host phases, each
                                      checked against the model for its value and its host
                                      slot, with the handshake bounded
   The same with 140 MHz timing       The workload and the loop fail on LOOP_TIMING's reset
                                      values, as they must
   =================================  ============================================================

The locked testbench's own coefficient-access run fails at 6.25 ns and
stays in the test as an expected failure. It chooses a host edge 1.5 to
4.5 ns after a core edge, so that a request crosses in the same core cycle
on every trial, and at 6.25 ns two host phases fall in that window and
cross one core cycle apart. It fails the same way on release 2.0.1's RTL.
The coefficient-access run above replaces its check at 160 MHz.

11.4 Where the Time Goes
------------------------

At 6.25 ns every path loses 0.892 ns against 7.142 ns. The SRAMs bound the
period. Their clock-to-output at the slow corner is about 5.3 ns (256x32)
and 5.1 ns (256x16) into one register's load, so after the 5% late derate
and 0.2 ns of uncertainty a read-data register at the macro's output pins
keeps about 0.45 ns and 0.65 ns for its wire, its setup and the clock skew
between the macro and itself. No logic stands between an SRAM output and
its register.

Before any timing change, release 2.0.1's layouts were timed at 6.25 ns
and their failing setup endpoints grouped by cause (run 20). The table
gives the groups with their worst slack after routing, at the slow corner
with the flow's extraction. At placement the partition had 26 failing
endpoints (25 SRAM reads, worst -0.037 ns, and one multiplier) and the top
none.

.. table::

   ==============  ==========  ===================  ==========  ===================
   Cause           Partition   Worst (ns), example  Top         Worst (ns), example
   ==============  ==========  ===================  ==========  ===================
   Multiplier      92          -0.496, echo update  0           --
                               product
   SRAM read       115         -0.232, BIST row of  9           -0.201, jitter
                               the feedback                     buffer 3
                               coefficients
   Control fanout  46          -0.194, decoder      0           --
                               metrics
   Timing loop     0           --                   1           -0.065, loop phase
   SRAM input      0           --                   0           --
   Partition port  0           --                   0           --
   Crossing        0           --                   0           --
   ==============  ==========  ===================  ==========  ===================

The logic fits the period at placement. The loss after it comes from the
flow's steps, which aimed at 7.142 ns: the recovery step resized cells
down to about 0.55 ns of slack at 7.142 ns, which is -0.34 ns at 6.25 ns,
and the repairs after the clock tree and after routing stopped at the same
period. The measures are taken in order, and each is judged at placement
and after the clock tree at 6.25 ns. The table gives each measure's
estimated gain.

.. table::

   ==  ===============================================  ==============================
   #   Measure                                          Estimated gain
   ==  ===============================================  ==============================
   1   RTL restructuring inside the cycle: an operand   0.2 to 0.4 ns on the
       select registered a cycle earlier, high-fanout   multiplier group
       control registers duplicated at their loads, a
       multiply and its accumulate balanced across
       their register boundary
   2   SRAM stages: read-data registers at the macros'  0.1 to 0.25 ns on SRAM reads
       output pins, the macro clock early against them
   3   Clock trees: skew and useful skew from the       Up to 0.1 ns
       160 MHz paths, hold in ``func`` and ``shift``
   4   The top: timing loop and partition ports         The loop's -0.065 ns and the
       budgeted again for 6.25 ns                       partition ports
   5   Repair and recovery at 6.25 ns, down to the      Up to 0.89 ns where recovery
       recovery floor of release 2.0                    had resized, at least the
                                                        0.34 ns that it gave away
   ==  ===============================================  ==============================

Measures 4 and 5 were made. Synthesis, placement, the clock tree, repair
and recovery are all timed at 6.25 ns (``CORE_PERIOD`` of the flow), with
the partition's core held at release 2.0.1's 231 rows of 3,433 sites. Both
levels then had no failing endpoint at placement or after routing (run 20),
so measures 1 to 3 were not made, and their gains remain estimates.

11.5 Constants in Cycles
------------------------

The symbol work is counted in core cycles from each strobe, and most other
counts in the design are in symbols, nibbles or words, which do not depend
on the core clock. A symbol period is 701.3 ns at 1,426 kbaud, or 98.18 core
cycles at 140 MHz (7.142 ns) and 112.2 core cycles at 160 MHz (6.250 ns).
The host clock is 25 MHz (40 ns) in both grades, which is 5.6 and 6.4 core
cycles. A constant in cycles depends on the clock when the time that it
stands for changes with the period.

Only the two fields of LOOP_TIMING fail in their job at 160 MHz with their
140 MHz values. A 160 MHz line card writes them as the interface
specification, section 3.5, gives. Every other constant does its job at
both clocks, and none needs a register of its own.

The constants below stand for a time or a length in cycles. The last column
says whether the time changes with the clock and whether the constant still
does its job at 160 MHz.

.. table::

   ======================  =====================  ======  ==========================  ===============  ===============  =========================
   Unit                    Constant               Cycles  Function                    140 MHz          160 MHz          At 160 MHz
   ======================  =====================  ======  ==========================  ===============  ===============  =========================
   ``timing_loop``         ``tick_cycles``        98      Local tick in holdover,     699.9 ns,        612.5 ns,        Depends, fails: held
                           (LOOP_TIMING[7:0])             once a symbol period        0.998 symbol     0.873 symbol     frequency 14.5% fast.
                                                                                                                        Written as 112
                                                                                                                        (700.0 ns)
   ``timing_loop``         ``usable_cycles``      200     Window in which a pair      1,428 ns,        1,250 ns,        Depends, fails: a pair
                           (LOOP_TIMING[24:16])           counts as usable, one       2.04 symbols     1.78 symbols     drops after one missed
                                                          missed strobe                                                 strobe. Written as 228
                                                                                                                        (1,425 ns)
   ``timing_loop``         ``since_update``       255     Saturation of the count     1.82 us          1.59 us          Depends, holds: above
                           saturation                     since the last update                                         the largest tick (112)
   ``timing_loop``         ``age_n0``,            511     Largest window that the     3.65 us          3.19 us          Depends, holds: 228 fits
                           ``age_n1`` (9 bits)            age counters hold
   ``symbol_sequencer``    ``count``              255     Cycles from the strobe to   1.82 us          1.59 us          Depends, holds: above the
                           saturation                     the end of the work                                           longest strobe interval
                                                          (``SYMBOL_CYCLES``)                                           (114 cycles) and the
                                                                                                                        191 of a delayed symbol
   ``symbol_sequencer``    ``strobe_age``         127     Cycles that a captured      0.91 us          0.79 us          Depends, holds: a
                           (7 bits)                       strobe waits, counted                                         strobe waits at most 96
                                                          into ``SYMBOL_CYCLES``                                        cycles
   ``symbol_sequencer``,   ``clear_addr``         256     Clear pass, one SRAM word   1.83 us,         1.60 us,         Depends, holds: no time
   ``jitter_buffer``       to 0xFF                        a cycle                     2.61 symbols     2.28 symbols     is required
   ``tx_shaping_filter``   ``tap`` 0 to 7 and     12      Next transmit sample        85.7 ns          75.0 ns          Depends, holds: AFE
                           pipeline                       ready after a request,                                        requests come 24.5
                                                          so requests at least 12                                       (140 MHz) and 28.05
                                                          apart                                                         (160 MHz) cycles apart
   ``trx_mbist``           ENTER and LEAVE        2, 4    Waits around each change    14.3, 28.6 ns    12.5, 25.0 ns    Independent: the macro
                           waits                          of BIST_EN                                                    rule is one quiet cycle,
                                                                                                                        not a time
   ``mbist_ctrl``          ``QUIET_CYCLES``,      3, 4,   Waits around BIST_EN and    21.4, 28.6,      18.8, 25.0,      Independent: cycle rule
                           LEAVE and CLEAR        3       for the returned clear      21.4 ns          18.8 ns          and register round trip
                           waits                          flags
   ``trx_mbist``,          March C- on both       5,400   One BIST run with its       38.6 us,         33.8 us,         Depends, holds: no time
   ``mbist_ctrl``          ports and the clear    about   waits and clear pass        55 symbols       48 symbols       is required
   ``sync_cell``           ``stage1``,            2       Core reset release and      14.3 ns          12.5 ns          Depends, holds: the
   (core clock)            ``stage2``                     request crossing                                              resolution time is given
                                                                                                                        under Synchronizer MTBF
   ``sync_cell``           ``stage1``,            2       Host reset release and      80 ns            80 ns            Independent of the core
   (host clock)            ``stage2``             (host)  acknowledge crossing                                          clock
   ======================  =====================  ======  ==========================  ===============  ===============  =========================

The positions of the symbol schedule count from the strobe and are the same
at both clocks (section 3.11). Their margins against the strobe interval
grow at 160 MHz, as the table below gives. The strobe interval is at least
the symbol period less one phase step at its limit of 32 command steps,
which moves a strobe by 1.53 cycles at 140 MHz and 1.75 cycles at 160 MHz.

.. table::

   ==========================================  ============  =============  =============
   Schedule position                           Cycles        140 MHz        160 MHz
   ==========================================  ============  =============  =============
   Work of a symbol (``symbol_cycles``)        95, within    678 ns         594 ns
                                               96
   Shortest strobe interval                    96.6, 110.4   690 ns         690 ns
   Host slot, nominal and shortest             From 95       3.2, 1.6       17.2, 15.4
                                                             cycles         cycles
   Nibble request, nibble presented, taken     0, 3, 4       0, 21, 29 ns   0, 19, 25 ns
   Receive result, ``ted_*`` port register     6, 8          43, 57 ns      38, 50 ns
   Decoder ``rx_bits_valid``                   59            421 ns         369 ns
   Echo, precoder and DFE passes               1 to 94       7 to 671 ns    6 to 588 ns
   Loop delay, measured and budget             16, 30        114, 214 ns    100, 188 ns
   Partition ``reg_ack`` after ``reg_req``     2 or more     14.3 ns        12.5 ns
   Loop and buffer copies after a write        2             14.3 ns        12.5 ns
   ==========================================  ============  =============  =============

The payload word that the frame regenerator fetches one symbol ahead of its
first nibble returns within a few cycles, so it has the whole symbol of
margin at both clocks. The phase step limit, the loop gains and the
frequency term count in command steps, 1/4,096 of a symbol period, and in
updates, one a strobe, so the loop's figures in section 4.1 hold at both
clocks in time. A tick of 112 cycles is 0.18% shorter than the symbol period
at 160 MHz, as 98 cycles is at 140 MHz.

The counts below are in symbols, nibbles, words or events. They do not
depend on the core clock.

.. table::

   ======================  ==============================  =========  ==============================
   Unit                    Constant                        Value      Time at 1,426 kbaud
   ======================  ==============================  =========  ==============================
   ``echo_canceller``      ``TAPS``                        90         63.1 us of echo span
   ``ffe``                 ``TAPS``                        16         11.2 us
   ``feedback_filter``     ``FBF_TAPS``                    80         56.1 us
   ``trellis_decoder``     ``DEPTH``, first nibble after   32         22.4 us
                           32 symbols
   ``rx_front``            ``error_level`` step ``>>> 6``  64         44.9 us averaging time
   ``tx_symbol_queue``     Entries                         4          2.8 us
   ``trx_regs``            ``symbol_count`` wraps          65,536     45.96 ms
   ``frame_regen``         ``FRAME_LAST`` + 1 nibbles      2,852      2 ms frame
   ``frame_regen``         Sync loss after missed sync     2 frames   4 ms
                           words
   ``frame_regen``         Sync loss after bad CRCs in a   4 frames   8 ms
                           row
   ``frame_regen``         ``CANDIDATES``                  16         Candidates at a time in the
                                                                      hunt
   ``jitter_buffer``       Depth, words of four nibbles    256        718 us
   ``jitter_buffer``       ``jb_start`` reset              128 words  359 us
   ``trx_regs``,           Overrun, CRC error, sync loss,  255 or     Saturating event counts
   ``frame_regen``,        overflow and underflow counts   65,535
   ``jitter_buffer``
   ======================  ==============================  =========  ==============================

The transmit request times of the testbench (cycles 20, 44, 68 and 92 after
each strobe) stand for an AFE at 140 MHz and are not part of the design.
The AFE at 160 MHz requests samples 28.05 cycles apart, which the shaping
filter takes as at 140 MHz.

11.6 Synchronizer MTBF
----------------------

Five two-stage synchronizers (``sync_cell``) carry every asynchronous event
into its clock domain. The register port crosses with one request and one
acknowledge, and the multi-bit command and read data are held stable while
they are taken, so they need no synchronizer. Each reset is released through
its own synchronizer with the data input tied high, so only the release of
the first stage can meet the clock.

.. table::

   ==========================  ============  ========================  =================
   Synchronizer                Clock         Asynchronous input        Events
   ==========================  ============  ========================  =================
   ``u_host.u_sync_req``       ``clk_core``  ``req_cross``             8.33 MHz at most
   ``u_host.u_sync_ack``       ``clk_host``  ``ack_cross``             8.33 MHz at most
   ``u_test.u_rst_sw.u_sync``  ``clk_core``  ``rst_core_n`` release    1 a second
   ``u_rst_ne.u_sync``         ``clk_core``  ``rst_core_n`` release    1 a second
   ``u_test.u_sync_host``      ``clk_host``  ``rst_host_n`` release    1 a second
   ==========================  ============  ========================  =================

A register access toggles ``req_cross`` and ``ack_cross`` twice each. Each
toggle of ``req_cross`` waits until the last toggle of ``ack_cross`` has
passed the host's synchronizer and one more register, so an access takes at
least six host cycles (240 ns) at either core clock, which bounds both
inputs at 8.33 MHz. Reset releases are counted at one a second, far above
any use of a line card.

Synthesis maps each stage to ``sg13g2_dfrbpq_1`` (``sg13g2_dfrbp_2`` is not
used), and the scan swap replaces it by its scan twin, so every stage of the
final netlists is ``sg13g2_sdfrbpq_1``. Hold repair places buffers or delay
cells between the two stages, and they differ from one layout to the next.
Release 2.0.1's routed top had a ``sg13g2_dlygate4sd2_1`` in
``u_host.u_sync_ack`` and a ``sg13g2_dlygate4sd1_1`` in the other four, and
release 3.0's differs in three of the five. The cells are therefore read
from the routed netlist of the layout in question.

The flop was characterized with ngspice on the PDK's cell netlist and PSP
models at the slow corner of the flow's Liberty (``slow_1p08V_125C``: 1.08 V,
125 C, ``mos_ss``) and at the typical corner (``typ_1p20V_25C``: 1.20 V,
25 C, ``mos_tt``) for reference. Clock and data edges have 0.15 ns slews
(20 to 80%), ``SCE`` is low, and ``Q`` drives the input of a
``sg13g2_dlygate4sd1_1``. The data edge, or the release of ``RESET_B`` with
``D`` high, is moved against the clock edge and split until the point where
the flop stops taking it is known within 1e-19 s. The clock-to-Q is then
measured with the edge 1e-13 to 1e-17 s ahead of that point, in half-decade
steps, and fitted as ``t = k - tau * ln(d)``. The fit is accepted only when
the slopes of its outer and inner halves agree within 2% and R2 is at least
0.9999, which holds on the logarithmic part of the curve alone. The window
``T0`` follows as ``2 * exp((k - tcq) / tau)``, where ``tcq`` is the nominal
clock-to-Q, and the factor two takes an equal window on the late side of the
balance point. The figures below, and all figures that follow, come from
one run of ``make sync-mtbf THREADS=4`` with ``SYNC_NETLIST`` set to the
routed top of release 3.0's layouts of run 21 (355 circuit simulations and
the timing analysis, 5 min 4 s on four threads).

.. table::

   =======  =====================  ========  =============  ========  ==========
   Corner   Edge                   tau (ps)  T0 (ps)        tcq (ns)  R2
   =======  =====================  ========  =============  ========  ==========
   Slow     ``D`` rising           105.8     40.0           0.322     0.99999
   Slow     ``D`` falling          105.0     64.7           0.296     1.00000
   Slow     ``RESET_B`` release    105.8     40.0           0.322     0.99999
   Typical  ``D`` rising           56.9      21.7           0.216     0.99998
   Typical  ``D`` falling          56.4      37.2           0.206     0.99999
   =======  =====================  ========  =============  ========  ==========

The release of ``RESET_B`` reaches the same node of the master latch as a
rising data edge, so its curve is that of the rising edge, shifted by the
recovery time. For the data synchronizers the larger tau and the mean of the
rising and falling windows (52.3 ps) are used, and for the reset
synchronizers the release's own figures.

The resolution time is the clock period less the first stage's clock-to-Q,
the delay of the cells between the stages, the setup time of the second
stage and the setup uncertainty of 0.2 ns. ``make sync-mtbf`` finds both
stages in the routed netlist by instance name (``u_host.u_sync_req.stage1$_DFF_PN0_``
and its ``stage2`` twin, cell ``sg13g2_sdfrbpq_1``). It then walks back from
the second stage's ``D`` through cells with one input and one output until it
reaches the first stage's ``Q``. It fails when a stage is missing, when a
net on the way has no single driver, or when any other cell drives it. Static
timing analysis (OpenSTA) on the same netlist, with the slow Liberty of the
flow and the extracted parasitics, then times ``Q`` to ``D`` for a rising and
a falling ``Q``. The larger delay is used, and its path must run through the
cells that were traced. These delays include the wire delay. The analysis
has no constraints, so every clock pin sees the slew of its own clock buffer.

The routed ``Q`` net loads the first stage more than the simulation did. Its
extracted load is taken from the same analysis, and the Liberty's clock-to-Q
at that load, less the one at the simulated load (0.0014 pF), is added to
the simulated clock-to-Q. The slow Liberty gives a setup of 0.341 ns on ``D``
of ``sg13g2_sdfrbpq_1`` at 0.15 ns slews.

The chains below were found in the routed top of run 21, built from
commit ``b081f3b``, with the flow's extracted parasitics beside its
netlist.

.. table::

   ==========================  =============================  =========  ===========  ========
   Synchronizer                Cells between the stages       ``Q``      Added        Chain
                                                              load (pF)  clock-to-Q   (ns)
                                                                         (ns)
   ==========================  =============================  =========  ===========  ========
   ``u_host.u_sync_req``       ``hold5354``                   0.0116     0.049        0.402
                               (``sg13g2_dlygate4sd2_1``)
   ``u_host.u_sync_ack``       ``hold6038``                   0.0129     0.055        0.303
                               (``sg13g2_dlygate4sd1_1``)
   ``u_test.u_rst_sw.u_sync``  ``hold6842``                   0.0208     0.094        0.263
                               (``sg13g2_buf_1``)
   ``u_rst_ne.u_sync``         ``hold5667``                   0.0054     0.019        0.270
                               (``sg13g2_dlygate4sd1_1``)
   ``u_test.u_sync_host``      ``hold5807``                   0.0026     0.006        0.271
                               (``sg13g2_dlygate4sd1_1``)
   ==========================  =============================  =========  ===========  ========

Each synchronizer has exactly one cell between its stages in this layout.
The MTBF is ``exp(tr / tau) / (T0 * fc * fd)``, with ``fc`` the clock
frequency and ``fd`` the rate of events. The table gives the resolution time
``tr`` and the MTBF at the slow corner for both grades, from the same run.

.. table::

   ==========================  ==========  =========  =============  =========  =============
   Synchronizer                Events      tr 140     MTBF 140 MHz   tr 160     MTBF 160 MHz
                                           MHz (ns)   (years)        MHz (ns)   (years)
   ==========================  ==========  =========  =============  =========  =============
   ``u_host.u_sync_req``       8.33 MHz    5.828      4.3e11         4.936      8.2e7
   ``u_host.u_sync_ack``       8.33 MHz    38.779     4e147          38.779     4e147
   ``u_test.u_rst_sw.u_sync``  1 Hz        5.923      1.1e19         5.031      2.2e15
   ``u_rst_ne.u_sync``         1 Hz        5.989      2.1e19         5.097      4.1e15
   ``u_test.u_sync_host``      1 Hz        38.860     9e154          38.860     9e154
   ==========================  ==========  =========  =============  =========  =============

The 0.892 ns that the 160 MHz grade takes from each core synchronizer cuts
its MTBF by a factor of about 5,200, since tau is 106 ps at the slow corner.
The request synchronizer is the weakest and keeps 8.2e7 years. It would fall
to 1,000 years only at a resolution time of 3.74 ns, so up to 1.2 ns more
delay between its stages can be taken. The host-clock synchronizers are the
same in both grades.

The figures assume equal windows on both sides of the balance point. Clock
skew between the two stages is left out. Both stages of every synchronizer
are on the same clock leaf net in this netlist, but the wire to each clock
pin was not timed. No OCV derate was applied to the chain, and the setup is
taken at 0.15 ns slews rather than at the slew that reaches ``D``. The
chains hold for this layout alone, and release 2.0.1's routed top was not
run again. Local variation and the fast corner were not simulated.

11.7 Results
------------

The release run (run 22) gave ``SIGNOFF PASS`` at both levels in every
mode, ``func160`` included, with every project check passing. The table
gives release 3.0's figures at each grade against release 2.0.1's (runs 18
and 22). Slack is in ns, setup at the slow corner and hold at the fast
corner, in the grade's functional mode.

.. table::

   ==============================  ===================  ===================  ===================
   Figure                          Release 2.0.1        Release 3.0,         Release 3.0,
                                                        140 MHz              160 MHz
   ==============================  ===================  ===================  ===================
   Partition setup / hold          +0.379 / +0.061      +0.622 / +0.053      +0.183 / +0.053
   Top setup / hold                +0.687 / +0.162      +0.998 / +0.156      +0.106 / +0.157
   Flat setup / hold               +0.396 / +0.099      +1.014 / +0.092      +0.122 / +0.092
   Partition power                 23.96 mW             24.23 mW             27.66 mW
   Top power                       99.28 mW             100.32 mW            114.51 mW
   Flat drop at 1.25 times         0.60% / 0.61%        0.61% / 0.60%        0.69% / 0.68%
   Partition cell area             502,527 um2          503,331 um2          same
   Partition utilization           52.3%                52.4%                same
   Top cell area                   352,032 um2          355,927 um2          same
   ==============================  ===================  ===================  ===================

Every target of release 2.0.1 holds at 140 MHz: setup above +0.25 ns at
each level and flat, hold not negative in every mode, 95 cycles a symbol,
16 cycles of loop delay, 5,696 kb/s, spares of at least 2% within 150 um,
the drops, DRC and LVS, the scan, reset, floorplan and supply-tap checks,
memory BIST on the final netlists and the cell ceiling. The 140 MHz power
is 1.1% above release 2.0.1's at each level, within the 3% bound. The
160 MHz power is an upper bound, since the workload keeps its strobes
98.18 cycles apart, 14% more symbols a second than the line carries at
160 MHz. The outlines and pins are those of release 2.0.1.

11.8 What Was Run
-----------------

The runs behind this section are given below.

.. table::

   ===  ==========================================================  ========================================
   Run  What                                                        Result
   ===  ==========================================================  ========================================
   20   ``make endpoints`` on release 2.0.1's and release 3.0's     Section 11.4
        layouts at 6.25 ns, placed and routed
   21   First sign-off runs of release 3.0: a trial under           Four failures found and mended; figures
        ``--release``, a recording run and a record of the top      recorded
   22   ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a     ``SIGNOFF PASS`` at both levels, every
        clean checkout, then ``make views`` and ``make              step passing
        views-check``
   --   ``make sync-mtbf`` on the routed top of run 21              Section 11.6
   --   ``tests/loop_timing`` and ``tests/clock160`` in the         Section 11.3
        landing checks
   ===  ==========================================================  ========================================

The 160 MHz clock-plan test runs on the RTL only. Measures 1 to 3 were not
built, the top's own static drop at 160 MHz was not run, and the MTBF
leaves out the parts that section 11.6 names.

12. Release 3.1
===============

12.1 Reason
-----------

Release 3.1 mends four faults that legal input showed at the ports of
release 3.0. A frame regenerator could hold a false frame position for good
when the payload carried the sync word at a fixed place. The TED and the FFE
took a CONTROL or MU write in the middle of a symbol. A short exit from data
mode restarted the decoder or not, depending on its cycle. SYMBOL_CYCLES left
out the wait of a delayed symbol. The outline, pins, power grid and register
map are those of release 3.0, and both grades are kept.

12.2 Changes
------------

Both levels are laid out again from their RTL. The changes are listed below.

.. table::

   ======================  =====================================================  ============
   Change                  What changed                                           Section
   ======================  =====================================================  ============
   Frame alignment         Each candidate checks the CRC of its frame and         4.3
                           confirms only with a good CRC, no candidate opens at
                           a nibble where one was judged, and four bad CRCs in
                           a row leave sync
   Mode for the symbol     TED enable, FFE adaptation and the FFE's MU are        3.7
                           registered at the symbol start
   Decoder restart         An exit from data mode or enable waits for the         3.8
                           symbol in flight, then restarts the decoder
   SYMBOL_CYCLES           A delayed symbol counts from its strobe's capture      3.11
   Partition layout        Repair after the tree keeps 0.25 ns in hand, the       11.4
                           rebuffer chains of placement repair are rebuilt, and
                           each SRAM takes its clock one buffer higher
   Top layout              The same SRAM clocks, and two delay cells ahead of     9.7
                           each ``host_rdata`` register for hold in the scan
                           modes
   ======================  =====================================================  ============

The frame regenerators' CRCs add about 560 cells each, so the top is
13,853 cells after synthesis against 11,676 in release 3.0. That is above
the 12,000 that section 1 plans and below the ceiling of 24,000.

12.3 Results
------------

The release run (run 24) gave ``SIGNOFF PASS`` at both levels in every
mode under ``--release``, with every project check passing, in 62 minutes
on a clean checkout. The table gives its figures against release 3.0's
(run 22). Slack is in ns, setup at the slow corner and hold at the fast
corner, in the grade's functional mode.

.. table::

   ==========================  ===============  ===============  ===============  ===============
   Figure                      Release 3.0,     Release 3.1,     Release 3.0,     Release 3.1,
                               140 MHz          140 MHz          160 MHz          160 MHz
   ==========================  ===============  ===============  ===============  ===============
   Partition setup / hold      +0.622 / +0.053  +0.539 / +0.074  +0.183 / +0.053  +0.016 / +0.074
   Top setup / hold            +0.998 / +0.156  +1.130 / +0.157  +0.106 / +0.157  +0.238 / +0.157
   Flat setup / hold           +1.014 / +0.092  +0.925 / +0.087  +0.122 / +0.092  +0.033 / +0.087
   Partition power             24.23 mW         23.84 mW         27.66 mW         27.22 mW
   Top power                   100.32 mW        99.02 mW         114.51 mW        113.03 mW
   Flat drop at 1.25 times     0.61% / 0.60%    0.59% / 0.59%    0.69% / 0.68%    0.67% / 0.68%
   Partition cell area         503,331 um2      506,564 um2      same             same
   Partition utilization       52.4%            52.6%            same             same
   Top cell area               355,927 um2      409,031 um2      same             same
   ==========================  ===============  ===============  ===============  ===============

The partition's setup slack at 6.25 ns is the smallest margin of the
release (+0.016 ns). Its worst path runs from the FFE's pass counter
through the operand select into the update multiplier's low product. Every
other target of release 3.0 holds.

12.4 What Was Run
-----------------

The runs behind this section are given below.

.. table::

   ===  ==========================================================  ========================================
   Run  What                                                        Result
   ===  ==========================================================  ========================================
   23   Layout trials of both levels with the mended RTL, then      Section 12.2; figures recorded
        ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
   24   ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a     ``SIGNOFF PASS`` at both levels, every
        clean checkout, then ``make views``, ``make views-check``   step passing
        and ``make integration-figures``
   --   ``tests/symbol_mode`` and ``tests/frame_align``             Sections 3.7, 3.8, 3.11 and 4.3
   ===  ==========================================================  ========================================

The synchronizer MTBF of section 11.6 was not measured again on the new top.

13. Release 3.1.1
=================

13.1 Reason
-----------

The top of release 3.1 broke layout rule TM2.bR at its two pairs of
TopMetal2 edge rails. Each pair ran two rails of 7 um side by side, 2 um
apart, along the whole south edge (3,416 um) and along the north edge up to
the keep-out (3,016 um); the rule asks 5 um of space beside a TopMetal2 line
wider than 5 um over a parallel run of more than 50 um. The kit's KLayout
deck, which the sign-off runs, does not find this case, and release 3.1's
sign-off passed. Release 3.1.1 mends the top's layout. The RTL, the
constraints, the partition's layout and every pin are release 3.1's.

13.2 Changes
------------

.. table::

   ==============  ==========================================================
   Change          What changed
   ==============  ==========================================================
   Rail gap        Before metal fill, on the routed database, the outer rail
                   of each pair moves 3 um towards the die edge with its
                   TopVia2 vias (57 south, 50 north) and its three taps: the
                   south VSS rail to 3.91 to 10.91 um, the north VDD rail to
                   2,266.33 to 2,273.33 um. The gap is 5 um. The stage
                   (``flow/itacare/rail_gap.tcl``) stops if a moved via
                   would not land on TopMetal1 of its own net.
   Supply sources  The six taps of the outer rails at their new heights in
                   the drop analysis (section 6)
   Own deck        TM2.bR with every edge pair seen
                   (``signoff/topmetal2_wide_space.drc``), run by the top's
                   sign-off on the whole top, the partitions' layouts
                   included
   ==============  ==========================================================

The power grid still draws each pair 2 um apart, and the top is placed and
routed on that grid, so that release 3.1's placement and wiring stand. A
grid drawn 5 um apart differs at placement only in the two rails and their
TopVia2 vias, yet it moved the placement's routing estimate enough to place
the top anew: its routed top (run 25, part a) had 8.9% more wire than the
recorded figure, and its hold slack fell from +0.157 to +0.067 ns at the
top and from +0.079 to +0.014 ns across both levels in the scan modes. It
passed every check but the record. The inner rail of each pair stays in
place, since the TopMetal1 stubs over the partitions end at its far side; a
move of both rails by 1.5 um left the south VDD rail's vias off those stubs.

The kit's rule measures the space from all TopMetal2 to the part of it
wider than 5 um with KLayout's default shielding, so the edge of a wide
line hides the gap to another wide line. The project's deck sees each edge
pair through whatever lies between. On release 3.1's top it reports the two
gaps, centred at (1,708.08, 14.91) and (1,508.08, 2,262.33) um, and the
top's sign-off fails on them (``own/topmetal2_wide_space/TM2.bR``); the
kit's TopMetal2 table with the recommended rules on reports nothing there,
in deep mode and in flat mode. ``tests/scripts/test_topmetal2_wide_space.py``
runs the deck on ten small layouts; five of them fail with the deck's
transparent option taken out.

13.3 Results
------------

The release run (run 25, part b) gave ``SIGNOFF PASS`` at both levels in
every mode under ``--release``, with every project check passing, in 73
minutes on a clean checkout. The top's DRC check ran the project's deck
with the kit's (``own/topmetal2_wide_space``: pass). Every figure of
section 12.3 holds; only the drops moved, the top's own drop staying at
0.45% and the flat drop at 160 MHz going from 0.67% to 0.68% on ``VDD``.
The partition's routed DEF is release 3.1's by checksum, and the top's
cells and signal nets are release 3.1's.

13.4 What Was Run
-----------------

.. table::

   ======  =======================================================  =======================================
   Run     What                                                     Result
   ======  =======================================================  =======================================
   25      The kit's TopMetal2 table and the project's deck on      Kit: no marker; project's deck: the two
           release 3.1's top; the top's sign-off DRC check with     gaps, and the sign-off's DRC check fails
           the project's deck
   25a     ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a  Every check passes but the top's record
           clean checkout, the grid drawn 5 um apart                (wire length 8.9% over)
   25b     ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a  ``SIGNOFF PASS`` at both levels, every
           clean checkout of ``06a0a4b``, then ``make views``,      step passing; VIEWS PASS
           ``make views-check`` and ``make integration-figures``
   --      ``tests/scripts/test_topmetal2_wide_space.py``           Ten cases pass; five fail with the
                                                                    deck's transparent option taken out
   ======  =======================================================  =======================================
