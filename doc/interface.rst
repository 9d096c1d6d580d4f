.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and access rules
.. ----------------------------------------------------------------------------

=====================================
Itacare-SRU DSP Core: Interface
=====================================

1. Top Ports
============

Every port of ``itacare`` is listed below. Inputs on ``clk_core`` and
``clk_host`` are sampled on the rising edge, and outputs change after it.

.. table::

   =======================================  ===  =====  ======  =========================================
   Port                                     Dir  Width  Clock   Function
   =======================================  ===  =====  ======  =========================================
   ``clk_core``                             in   1              Core clock, 140 MHz
   ``clk_host``                             in   1              Host clock, 25 MHz
   ``clk_scan``                             in   1              Scan clock, 25 MHz
   ``rst_core_n``                           in   1      async   Core reset, active low
   ``rst_host_n``                           in   1      async   Host reset, active low
   ``afe_P_rx_data``                        in   14     core    Receive sample of partition P
   ``afe_P_rx_valid``                       in   1      core    Receive strobe, one cycle a symbol
   ``afe_P_tx_data``                        out  12     core    Transmit sample, register output
   ``afe_P_tx_req``                         in   1      core    Transmit sample taken, four a symbol
   ``phase_cmd``                            out  12     core    Sampling phase command
   ``phase_valid``                          out  1      core    Command valid, one cycle
   ``host_req``                             in   1      host    Request level
   ``host_we``                              in   1      host    Write when 1
   ``host_addr``                            in   16     host    Register address
   ``host_wdata``                           in   32     host    Write data
   ``host_rdata``                           out  32     host    Read data, valid while ``host_ack`` is 1
   ``host_ack``                             out  1      host    Acknowledge level
   ``test_mode``                            in   1      static  Test mode
   ``scan_en``                              in   1      scan    Scan shift enable
   ``scan_in``                              in   24     scan    Scan chain inputs
   ``scan_out``                             out  24     scan    Scan chain outputs
   =======================================  ===  =====  ======  =========================================

``P`` is ``n0``, ``n1``, ``c0`` or ``c1``. Scan chains 3 to 0 are the top's,
8 to 4 ``u_trx_n0``, 13 to 9 ``u_trx_n1``, 18 to 14 ``u_trx_c0`` and 23 to 19
``u_trx_c1``.

2. Partition Ports
==================

The partition ``trx`` has the ports below. All are on ``clk_core``.

.. table::

   ===================  ===  =====  ==================================================
   Port                 Dir  Width  Function
   ===================  ===  =====  ==================================================
   ``clk_core``         in   1      Core clock (``clk_scan`` in test mode)
   ``rst_core_n``       in   1      Synchronized core reset, active low
   ``cfg_customer``     in   1      Strap: 0 network side, 1 customer side
   ``afe_rx_data``      in   14     Receive sample
   ``afe_rx_valid``     in   1      Receive strobe
   ``afe_tx_data``      out  12     Transmit sample, register output
   ``afe_tx_req``       in   1      Transmit sample taken
   ``rx_bits``          out  4      Decoded nibble, bit 3 first in time
   ``rx_bits_valid``    out  1      Nibble valid, one cycle a symbol
   ``tx_bits``          in   4      Nibble to transmit
   ``tx_bits_req``      out  1      Nibble request, one cycle a symbol
   ``reg_req``          in   1      Register request, one cycle
   ``reg_we``           in   1      Write when 1
   ``reg_addr``         in   10     Register address
   ``reg_wdata``        in   16     Write data
   ``reg_rdata``        out  16     Read data, held from ``reg_ack`` to the next
   ``reg_ack``          out  1      Acknowledge, one cycle
   ``ted_value``        out  16     Timing error
   ``ted_valid``        out  1      Timing error valid, one cycle
   ``mbist_start``      in   1      Start BIST, one cycle
   ``mbist_done``       out  1      BIST finished, held until the next start
   ``mbist_fail``       out  1      BIST found a mismatch, with ``mbist_done``
   ``test_mode``        in   1      Test mode
   ``scan_en``          in   1      Scan shift enable
   ``scan_in``          in   5      Scan chain inputs
   ``scan_out``         out  5      Scan chain outputs
   ===================  ===  =====  ==================================================

``rx_bits`` is a register output. It takes a new nibble at the clock edge that
raises ``rx_bits_valid`` and holds it until the edge that raises
``rx_bits_valid`` again, also while the partition is out of data mode or in
its clear pass. Apart from scan shift, only ``rst_core_n`` changes it between
strobes, and it reads zero from reset to the first nibble.

The top samples ``tx_bits_req`` and presents the nibble on ``tx_bits`` from the
third cycle after the request. The partition samples it in the fourth.

The register bus carries one request at a time. ``reg_req`` is a one-cycle
pulse with ``reg_we``, ``reg_addr`` and ``reg_wdata``. The partition answers
with a one-cycle ``reg_ack`` at least two cycles later. The top raises no new
request before the acknowledge.

3. Registers
============

3.1 Address Map
---------------

Host addresses select a level by bits [15:12]. Top registers are 32 bits wide.
Partition registers are 16 bits wide, are reached with ``host_addr[9:0]`` as
``reg_addr``, use ``host_wdata[15:0]``, and read back with
``host_rdata[31:16]`` zero. ``host_addr[11:10]`` are ignored at a partition
level, so its registers repeat every 0x400 addresses.

.. table::

   ================  ==================
   ``addr[15:12]``   Level
   ================  ==================
   0                 Top
   1                 ``u_trx_n0``
   2                 ``u_trx_n1``
   3                 ``u_trx_c0``
   4                 ``u_trx_c1``
   other             None: reads zero, writes dropped
   ================  ==================

Within a level, an address without a register reads zero and drops writes.

3.2 Partition Registers
-----------------------

.. table::

   =======  ===============  =======  =======  ===========================================
   Address  Name             Type     Reset    Fields
   =======  ===============  =======  =======  ===========================================
   0x000    ID               RO       0x7258   Partition identifier
   0x001    CONTROL          RW       0x0000   [0] enable, [1] data_mode, [2] adapt_ffe,
                                               [3] adapt_echo, [4] adapt_fbf,
                                               [5] ted_enable
   0x002    STATUS           RO/W1C   0x0000   [0] clear_busy, [1] bist_busy, [2] stopped,
                                               [3] lock, [4] refused (sticky, write 1
                                               clears), [5] tx_underrun (sticky, write 1
                                               clears)
   0x003    MU               RW       0x18AC   [4:0] mu_ffe, [9:5] mu_echo,
                                               [14:10] mu_fbf
   0x004    SYMBOL_CYCLES    RO/W     0x0000   Most cycles from the cycle in which a strobe
                                               is captured to the end of its symbol's work;
                                               any write clears it
   0x005    OVERRUN          RO/W     0x0000   Count of early strobes, saturating; any
                                               write clears it
   0x006    LOCK_THRESHOLD   RW       0x0040   Lock while the error magnitude is below it,
                                               compared unsigned, so 0x8000 and above
                                               always lock
   0x007    ERROR_LEVEL      RO       0x7FFF   Running error magnitude ``m``
   0x008    COEF_SELECT      RW       0x0000   [9:8] memory (0 echo, 1 feedback filter,
                                               2 FFE), [7:0] word
   0x009    COEF_LOW         RW       0x0000   Read: load the word into the holding
                                               register, return bits [15:0].
                                               Write: holding bits [15:0]
   0x00A    COEF_HIGH        RW       0x0000   Read: holding bits [31:16].
                                               Write: store {wdata, holding[15:0]},
                                               holding register unchanged
   0x00B    SYMBOL_COUNT     RO       0x0000   Symbols processed, low 16 bits
   0x00C    LAST_ERROR       RO       0x0000   ``e`` of the last symbol
   =======  ===============  =======  =======  ===========================================

Bits outside the listed fields (CONTROL above bit 5, MU bit 15, COEF_SELECT
above bit 9) read zero and ignore writes.

A symbol's passes take the mode bits of CONTROL and the step sizes of MU at
the symbol's start and keep them to its end (design specification, section
3.7). SYMBOL_CYCLES includes the wait of a symbol delayed by an early strobe
(design specification, section 3.11).

An FFE word is ``{c_k, 8'h00}``; a write ignores its low 8 bits. Word indexes
beyond a memory's size read zero and drop writes (FFE above 15), after waiting
for the host slot like any other access to that memory. Memory select 3 reads
zero and drops writes with a two-cycle acknowledge, without waiting for the
host slot.

Around BIST, ``bist_busy`` is set in the cycle after ``mbist_start``,
``stopped`` is set once the last symbol's work has ended, ``stopped`` clears as
``clear_busy`` is set at the start of the clear pass, and ``bist_busy`` clears
one cycle after ``clear_busy``. Register requests wait through the clear pass,
so a read never returns ``clear_busy`` set, and a read that waited returns
``bist_busy`` alone.

3.3 Top Registers
-----------------

.. table::

   =======  ===============  ======  ===========  ========================================
   Address  Name             Type    Reset        Fields
   =======  ===============  ======  ===========  ========================================
   0x000    ID               RO      0x49544131   Top identifier
   0x001    CONTROL          RW      0x00000000   [0] loop_enable, [1] frame_enable
   0x002    MBIST            RW      0x00000000   Write [0] = 1: start (reads 0), ignored
                                                  while busy.
                                                  [1] busy, [2] done, [3] fail,
                                                  [11:4] fail of n0, n1, c0, c1,
                                                  jb0 to jb3
   0x003    LOOP_GAIN        RW      0x00200063   [4:0] kp, [9:5] ki, [15:10] read as 0,
                                                  [21:16] step limit
   0x004    LOOP_PHASE       RO      0x00000000   Phase accumulator, 24 bits
   0x005    LOOP_FREQ        RO      0x00000000   Frequency integrator, 24 bits
   0x006    JB_START         RW      0x00000080   [8:0] jitter buffer start level, words
   0x007    LOOP_TIMING      RW      0x00C80062   [7:0] tick_cycles, [24:16] usable_cycles
                                                  (section 3.5)
   0x008+d  FRAME_STATUS[d]  RO/W1C  0x00000000   [0] in_sync, [1] sync_lost (sticky,
                                                  write 1 clears), [15:8] sync losses,
                                                  [31:16] CRC errors
   0x00C+d  JB_STATUS[d]     RO      0x00000000   [8:0] fill, [19:12] overflows,
                                                  [27:20] underflows
   =======  ===============  ======  ===========  ========================================

All counters saturate. Direction ``d`` is 0 for pair 0 downstream (``u_trx_n0`` to ``u_trx_c0``), 1
for pair 0 upstream, 2 for pair 1 downstream and 3 for pair 1 upstream.

3.4 Frame Status
----------------

The fields of FRAME_STATUS[d] are given below with the release that
introduced each. Release 1.1 adds bit 1 and leaves the other fields as they
were in release 1.0.

.. table::

   =======  ==============  ======  =====  =======  ================================================
   Bits     Name            Type    Reset  Release  Function
   =======  ==============  ======  =====  =======  ================================================
   [0]      in_sync         RO      0      1.0      Receive frame in sync
   [1]      sync_lost       W1C     0      1.1      Set by every loss of sync, held until cleared
   [7:2]                    RO      0      1.0      Read as zero
   [15:8]   sync losses     RO      0      1.0      Losses of sync, saturating at 255
   [31:16]  CRC errors      RO      0      1.0      CRC errors, saturating at 65,535
   =======  ==============  ======  =====  =======  ================================================

``sync_lost`` is set in every cycle in which the regenerator of direction
``d`` leaves sync, which is the event that the sync-loss counter counts, and
so also after the counter has saturated. A host write with ``wdata[1]`` = 1
clears it, and writes change no other field. Only ``rst_core_n`` resets the
bit. Section 4.3 gives the outcome where these meet. In release 1.0 the
register was read-only and writes were dropped.

The flags of directions 0 and 1 stand beside their regenerators in the
northeast region. Writes of 0x008 and 0x009 therefore go over the northeast
register bus, like reads of those addresses, and the northeast bus stage
decodes the clear and acknowledges the write. Writes of 0x00A and 0x00B are
decoded by the register file in the southwest and acknowledged there, as
every other top write is.

The table below gives the core cycles from the cycle in which a request is
presented to the register file to the cycle in which the register file
raises its acknowledge, and the cycle in which a clear takes effect, counted
the same way.

.. table::

   =================================================  ===========  ===========  ===========
   Access                                             Acknowledge  Clearing     Flag reads 0
                                                                   cycle
   =================================================  ===========  ===========  ===========
   Top write other than FRAME_STATUS[0] to [3]        1
   Write of FRAME_STATUS[2] or [3]                    1            0            1
   Write of FRAME_STATUS[0] or [1] (release 1.1)      6            3            4
   Read of LOOP_PHASE, LOOP_FREQ, FRAME_STATUS[0]     6
   or [1], JB_STATUS[0] or [1]
   Other top read                                     1
   =================================================  ===========  ===========  ===========

The counts follow from the registers on each path. A top write is decoded in
the cycle of the request, and the acknowledge register of the register file
is loaded at the end of it. A northeast status access passes six registers in
turn: the register file's northeast request, the bus stage's request and its
status decode, the bus stage's acknowledge, the register file's copy of that
acknowledge, and the register file's own acknowledge. The clear of
directions 0 and 1 is decoded from the bus stage's registered status decode,
so it acts in cycle 3. The clear of directions 2 and 3 acts in the request
cycle itself. Release 1.0 acknowledged every write of 0x008 and 0x009 in one
cycle. The clock-domain crossing of the register port adds its own cycles on
both sides, so the host sees a longer handshake than the table gives.

3.5 Loop Timing
---------------

LOOP_TIMING (release 3.0) holds the two times of the timing loop that are
counted in core cycles. Its reset values are those of a 140 MHz core clock
and keep the behaviour of release 2.0.1, so a 140 MHz line card need not
write it. A 160 MHz line card writes 0x00E40070 before it sets
``loop_enable``. The fields are given below.

.. table::

   =======  ==============  ====  =====  =======  ================================================
   Bits     Name            Type  Reset  Release  Function
   =======  ==============  ====  =====  =======  ================================================
   [7:0]    tick_cycles     RW    98     3.0      Cycles from the last update to a local tick
                                                  while no pair is usable
   [15:8]                   RO    0      3.0      Read as zero
   [24:16]  usable_cycles   RW    200    3.0      Cycles for which a pair counts as usable,
                                                  the cycle of its error included
   [31:25]                  RO    0      3.0      Read as zero
   =======  ==============  ====  =====  =======  ================================================

The loop uses the fields as the design specification, section 4.1, states.
The local tick steps the phase by the held frequency term, so it must come
once a symbol period, and ``tick_cycles`` is the symbol period rounded to
whole cycles. The window must outlast one missed strobe of a pair, so that
the other pair's updates keep their division by two, and must close before a
second missed strobe. A missed strobe puts two symbol periods between a
pair's errors, and the phase step (32 command steps, at two updates a
symbol) can stretch each of them by 1.53 cycles at 140 MHz and 1.75 cycles
at 160 MHz. ``usable_cycles`` is that gap rounded up. It also keeps the local
tick out of a single symbol with no strobe from either pair. The values for
each clock are given below, all in core cycles.

.. table::

   =======  =============  ===========  ==========  =============  ===========
   Clock    Symbol period  tick_cycles  Gap         usable_cycles  LOOP_TIMING
   =======  =============  ===========  ==========  =============  ===========
   140 MHz  98.18          98           199.4       200            0x00C80062
   160 MHz  112.20         112          227.9       228            0x00E40070
   =======  =============  ===========  ==========  =============  ===========

The symbol period is the core clock over 1,426 kbaud, and the gap of one
missed strobe is two periods plus two phase steps. The windows are 2.04
and 2.03 symbol periods. A tick 0.18% shorter than the symbol period makes a
held offset run 0.18% fast (a held 100 ppm becomes 100.18 ppm) at either
clock. The reset values at 160 MHz would make it run 14.5% fast, and a pair would stop counting
after 200 cycles, inside the 224-cycle gap of one missed strobe.

A ``usable_cycles`` of 0 acts as 1, so a pair's own error always counts, and
a ``tick_cycles`` of 0 also acts as 1.
A write reaches the loop's copy of the fields two cycles after the request
cycle, as LOOP_GAIN does. The new tick period then applies at once, and a
new window applies to each pair from its next error.

4. Access Rules
===============

4.1 Host Handshake
------------------

The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` stable, waits for ``host_ack``, lowers ``host_req`` and waits
for ``host_ack`` to fall before the next request. ``host_rdata`` is valid while
``host_ack`` is 1. The host side registers the host inputs once. A request
enters the crossing when the host side sees ``host_req`` high and the returned
acknowledge low. It then loads the command, address and write data, which have
no reset, and raises its request towards the core.

4.2 Outcomes Where Requests Meet
--------------------------------

The table gives the outcome wherever two events meet on one register, memory
or the crossing.

.. table::

   ===================================================  ============================================
   Case                                                 Outcome
   ===================================================  ============================================
   Host withdraws a request before its acknowledge      The request stays raised towards the core.
                                                        If the core has performed it, it completes;
                                                        its acknowledge is discarded and not shown
                                                        on ``host_ack``. If not, it is performed
                                                        when the core takes it. No new request
                                                        starts until that acknowledge has fallen.
                                                        Because the host inputs are registered
                                                        once, a request withdrawn less than one
                                                        host cycle before its acknowledge arrives
                                                        may still see ``host_ack``; the host's
                                                        rule of waiting for ``host_ack`` to fall
                                                        keeps this harmless.
   ``rst_host_n`` during a request                      The host side returns to idle, with no
                                                        request raised. Command registers keep
                                                        their values. A request the core has
                                                        already taken completes there, and its
                                                        acknowledge is discarded. The first new
                                                        request starts once the old acknowledge
                                                        has fallen.
   ``rst_core_n`` during a request                      The core side and partitions reset. A
                                                        request still raised by the host side is
                                                        taken as new once the clear pass has ended,
                                                        and is performed then.
   Access in the first cycle after either reset ends    Taken by the host side once the returned
                                                        acknowledge is seen low, two to three host
                                                        cycles after a host reset; served by the
                                                        core side after its clear pass.
   Host coefficient write against a coefficient         The write is served only in the host slot,
   update                                               so it is never overwritten by a write-back.
                                                        The next pass adapts from the written value.
   ``frame_enable`` rises between the two nibbles of a  The receive side takes nibbles only while
   received sync word                                   ``frame_enable`` is 1, so that sync word
                                                        opens no candidate. The next one does.
   Coefficient read of a tap that adapts between        The low-half read loads all 32 bits, so the
   the two halves                                       two halves come from one word.
   Coefficient access during BIST                       Refused: acknowledged, reads zero (and
                                                        loads zero into the holding register),
                                                        write dropped, STATUS refused set. An
                                                        access that waits for the host slot when
                                                        ``mbist_start`` comes is served in the slot
                                                        at the symbol boundary, before BIST takes
                                                        the SRAMs. At the partition's own ports,
                                                        an access requested in the cycle before
                                                        ``mbist_start`` with no symbol running
                                                        completes after the clear pass; the top's
                                                        register port does not issue that case.
   Host write of SYMBOL_CYCLES or OVERRUN in the        The clear wins over the update. A write
   cycle of an update                                   takes effect in the cycle after its
                                                        ``reg_req``. SYMBOL_CYCLES takes a
                                                        symbol's count in the second cycle after
                                                        its last write-back, so a clear requested
                                                        from the cycle after that write-back on
                                                        clears that symbol's count and an earlier
                                                        one leaves it. OVERRUN counts an early
                                                        strobe in the cycle after the edge that
                                                        samples its ``afe_rx_valid``.
   Sticky STATUS event in the cycle of a write-one-     The event wins; the bit stays set.
   to-clear
   Host write of CONTROL in the cycle BIST ends         The BIST's clear of ``enable`` wins. BIST
                                                        clears ``enable`` in the cycle before its
                                                        clear pass starts.
   CONTROL write during BIST                            A write of ``enable`` while the partition
                                                        is stopped for BIST leaves the shaping
                                                        filter stopped, and BIST then clears
                                                        ``enable``. A CONTROL write that waits
                                                        through the clear pass is performed after
                                                        that clear, so its ``enable`` stands.
   Two writes of COEF_LOW before COEF_HIGH              The last low half is stored.
   BIST start during traffic                            The sequencer stops at the next symbol
                                                        boundary; BIST then takes the SRAMs.
                                                        Receive strobes are ignored until the
                                                        clear pass after BIST ends. A captured
                                                        strobe whose symbol has not started by
                                                        the cycle of ``mbist_start`` is dropped
                                                        and stays counted in OVERRUN.
   Jitter buffer write when full                        Dropped, overflow counted.
   Jitter buffer read when empty                        Not started, all-ones nibbles sent,
                                                        underflow counted.
   Jitter buffer write and read of one address          Cannot occur: full and empty use issued
                                                        pointers.
   Strobe before the previous symbol's work ends        Captured, counted in OVERRUN, processed
                                                        after the previous symbol. A further
                                                        strobe while a captured one still waits
                                                        is not allowed, because the port carries
                                                        one strobe a symbol, at least 96 cycles
                                                        apart.
   ===================================================  ============================================

4.3 Sync-Loss Flag
------------------

The table gives the outcome for ``sync_lost`` of FRAME_STATUS[d] wherever a
loss of sync, a host write, a reset or the frame enable meet. The clearing
cycle is the one given in section 3.4.

.. table::

   ===================================================  ============================================
   Case                                                 Outcome
   ===================================================  ============================================
   Write with ``wdata[1]`` = 1, no loss in the          Cleared at the end of the clearing cycle.
   clearing cycle
   Write with ``wdata[1]`` = 0                          Unchanged, as is every other field. The
                                                        write is acknowledged like a clearing one.
   Loss of sync in the clearing cycle                   The loss wins, so the bit stays set. The
                                                        loss is counted as usual.
   Loss of sync after the counter has saturated at      Set. The counter stays at 255.
   255
   ``rst_core_n`` alone                                 Cleared, with the counters and ``in_sync``.
                                                        Only a new loss sets it again.
   ``rst_host_n`` alone                                 Kept. A clearing write that the core has
                                                        already taken completes and clears it.
   ``frame_enable`` falls                               Kept. ``in_sync`` falls without a loss
                                                        being counted, so the bit is not set by it.
   Write in the first cycle after ``rst_core_n`` ends   Served by the core side after its clear
                                                        pass and acknowledged. The bit is already 0
                                                        and stays 0, because ``frame_enable`` is 0
                                                        after the reset and no loss can occur.
   Write in the first cycle after ``rst_host_n`` ends   Taken by the host side once the returned
                                                        acknowledge is seen low, then served as any
                                                        other write. With ``wdata[1]`` = 1 it
                                                        clears a bit kept through the host reset.
   ===================================================  ============================================
