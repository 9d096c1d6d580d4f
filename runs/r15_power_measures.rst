.. ----------------------------------------------------------------------------
.. r15_power_measures.rst    Release 2.0 power measures, layout by layout
.. ----------------------------------------------------------------------------

================================
Run 15: Power Measures of 2.0
================================

1. Method
=========

Each layout below was built with ``make final-trx`` (and ``make
final-itacare`` where a top is given) from the commit named, in a build of
its own, and judged by ``signoff run --only power`` and ``--only
slack,electrical`` of the same build. Power is the sign-off check's
``power_mw`` of ``u_trx_n0`` on the ``workload`` run at the typical
corner. The partition layouts took 4 to 5 minutes and each power check 19
minutes. Release 1.1's figures are those of run 13.

2. Partition
============

The flow's measures came first, on release 1.1's RTL with its change
folded in. Layout A has the clock gates that synthesis infers on every
enable of four bits or more (158 gates over 686 register bits) and the
power recovery after the clock tree. B is A without the recovery. C and D
change only the tree's skew limit. M1 adds the RTL measures of the echo
canceller, feedback filter, decoder, transmit path, receive front end,
sequencer, partition registers and BIST, on A's flow.

.. table::

   ======  ==========================================  =====  =====  ==========  =============  =====  ======  ======
   Layout  Change                                      Total  Clock  Sequential  Combinational  SRAMs  Setup   Hold
   ======  ==========================================  =====  =====  ==========  =============  =====  ======  ======
   r13     Release 1.1                                 30.43  4.73   9.80        3.16           12.74  +0.463  +0.061
   A       Inferred gates, recovery, skew 0.15 ns      27.70  4.46   7.43        3.08           12.74  +0.402  +0.073
   B       A without the recovery                      27.71  4.46   7.43        3.09           12.74  --      --
   C       A with a skew limit of 0.25 ns              27.54  4.30   7.41        3.09           12.74  +0.516  +0.065
   D       A with a skew limit of 0.08 ns              27.97  4.74   7.42        3.07           12.74  +0.408  +0.053
   M1      A with the RTL measures                     23.98  3.49   6.43        3.05           11.01  +0.503  +0.046
   ======  ==========================================  =====  =====  ==========  =============  =====  ======  ======

Power is in mW and slack in ns (setup at the slow corner, hold at the
fast, worst over every mode). Leakage stays at 0.046 mW in every layout.

The inferred gates took 2.37 mW of register power and 0.27 mW of clock
power, nearly all of it on enables that only a host access or a symbol end
opens: the partition registers fell from 0.83 to 0.06 mW. The recovery
saved 0.015 mW, against an estimate of 0.15 to 0.3 mW, because the tree's
own repair already sizes every cell for area where a path has slack (634
cells made smaller in A and B alike), which leaves the recovery little. It
stays, since it costs no slack. The looser tree of C took 0.16 mW less
than A, with 345 hold buffers against 285, and its hold stayed above
+0.06 ns in every mode, so the skew limit of the partition is now 0.25 ns.
The tighter tree of D cost 0.27 mW more.

The RTL measures are told apart by unit, from B to M1.

.. table::

   ======================  =====  =====  ======  ==================================================
   Unit                    B      M1     Change  Measure
   ======================  =====  =====  ======  ==================================================
   Echo history SRAM       3.39   1.64   -1.75   History reads (89 a symbol, was 180)
   Feedback filter         3.24   2.30   -0.94   DFE pipeline closed in data mode, port B, results
   Memory BIST             0.64   0.16   -0.48   Engine clocked only from start to idle
   Partition registers     0.37   0.18   -0.19   Issue, configuration, status and read-data banks
   Echo canceller          6.48   6.32   -0.16   Once-a-symbol registers; 33 stream registers added
   Receive front end       0.27   0.15   -0.12   Sample register and stage chain
   Trellis decoder         1.33   1.23   -0.10   Output, counter and minimum search
   FFE                     1.32   1.30   -0.02   Multipliers stopped outside their cycles
   Transmit path           1.03   1.05   +0.02   Step chain and AFE sample
   Symbol sequencer        0.15   0.13   -0.02   Clear address and work length
   ======================  =====  =====  ======  ==================================================

The history reads saved 1.75 mW against an estimate of 1.71 mW. The
echo canceller's gates saved far less than the 0.71 mW estimated, because
synthesis had already gated most of those registers in B, and the stream
registers that the history measure added run on the pass clock. The
decoder, FFE and transmit path gave less than estimated for the same
reason: their estimates were made against release 1.1, before the inferred
gates.

3. Top
======

The top's own logic, without the four partitions, was measured on the top
built over each partition layout.

.. table::

   ======  =========================================  =====  =====  ==========  ======  ======
   Layout  Change                                     Total  Clock  Sequential  Setup   Hold
   ======  =========================================  =====  =====  ==========  ======  ======
   r13     Release 1.1 (ECO top)                      9.34   3.97   5.26        +0.483  +0.064
   A       Inferred gates (4 in the top), recovery    9.20   3.91   5.19        +1.077  +0.056
   M1      With the top's RTL measures                3.91   2.70   1.09        +0.560  +0.004
   ======  =========================================  =====  =====  ==========  ======  ======

Synthesis infers only 4 gates at the top, since its estimate misses the
clock in the jitter buffers before layout and it then keeps the enables'
multiplexers. The gates of the frame regenerators, jitter buffers, BIST
control and register file, written in the RTL, took the top's registers
from 5.19 to 1.09 mW. The worst setup path of M1 runs inside ``u_jb3``
from the write pointer to the read pointer (+0.560 ns), and the worst hold
is ``host_we`` into ``u_host.we_in`` in shift and capture at the fast
corner (+0.004 ns).

With M1's partition counted four times, the top's workload power comes to
3.91 + 4 x 23.98 = 99.8 mW.

4. Failures
===========

The first top over the smaller partition stopped in the flow's grid check
(PSM-0069 on VDD of ``u_trx_n0`` and ``u_trx_n1``). With a partition of
1,658.40 um across, the 3:2 die put the two columns' TopMetal2 lanes 11.44
um apart, and every strap pair over the west column was blocked. The
die's height now moves by under half a lane pitch so that the lanes line
up (commit ``626414a``).

The first flow run with the recovery stopped on ``report_power``, which
needs a scene when several corners are loaded; the report was taken out.
The first scan swap with inferred gates destroyed a tie cell while it
walked the instance list; the gates are now collected first.

5. Not Run
==========

The layouts A to D and M1 were judged only by the power, slack and
electrical checks. The whole sign-off of the final design is run 16.
