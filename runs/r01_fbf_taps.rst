.. ----------------------------------------------------------------------------
.. r01_fbf_taps.rst    First synthesis and the feedback-filter length
.. ----------------------------------------------------------------------------

==============================================
Run 01: First Synthesis and FBF_TAPS
==============================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with the
full RTL for each end of the ``FBF_TAPS`` range and the planned value. The
feedback-filter coefficients and their decision history live in the SRAM, so
the length changes only the pass counter and its compare, and the cell count
hardly moves.

.. table::

   ==========  ======  =========  ============  ===============================
   FBF_TAPS    Cells   Registers  Area (um2)    Estimated worst slack, unrepaired
   ==========  ======  =========  ============  ===============================
   48          21,460  4,518      633,699       -1.27 ns
   64          21,484  4,518      633,893       -1.27 ns
   80          21,437  4,518      633,648       -1.12 ns
   ==========  ======  =========  ============  ===============================

Area includes the three SRAMs (250,054 um2). Slack is the synthesis estimate
with ideal clocks before any repair.

Every length lands about 3,400 cells over the planned 18,000. The nearest to
the plan is 80 taps, which also gives the longest precoder span, so
``FBF_TAPS`` is set to 80. At 80 taps the DFE pass writes its last word in
cycle 89 and the precoder result is ready in cycle 86, inside the 96-cycle
symbol. The reference model and the line vectors follow (precoder and channel
files now hold 80 words), and the RTL-to-model comparison passes on all five
cases at 80 taps.

The larger partition also holds 4,518 registers against about 3,300 planned,
so the partition takes five scan chains (design review, R11).

The top's own logic synthesized at 10,579 cells (2,500 registers) with the
partitions as black boxes, against 12,000 planned.
