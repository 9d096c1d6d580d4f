.. ----------------------------------------------------------------------------
.. r14_power_estimate.rst    Workload power estimate against release 1.1
.. ----------------------------------------------------------------------------

=====================================
Run 14: Workload Power Before Routing
=====================================

1. Method
=========

The power check of sign-off needs a routed design, so the measures of
release 2.0 are judged earlier with ``make power-estimate``. The bench's
``workload`` run is simulated on the placed netlist of the level, with the
partition's netlist in place of ``u_trx_n0`` and the other partitions in
RTL for the partition, and with the top's netlist and RTL partitions for
the top. The simulator writes the toggle counts of every net of the
netlist as SAIF, and ``scripts/saif_pins.py`` copies them onto the cell
pins. One session then reads the typical libraries, the database,
parasitics estimated from placement, the functional constraints and the
activity, and writes the power of every instance in the sign-off check's
format, so that ``make power-breakdown`` reads either.

On a clock-tree database the activity of the placed netlist is used, the
clocks are propagated, and the cells added by the tree and its repair take
the activity that the timing engine propagates to them.

2. Failures on the way
======================

The first activity run traced every signal of the four partition netlists
and the top, cell models and SRAM arrays included, and had not ended after
50 minutes. With tracing kept to the netlists, the top's run took 9
minutes.

The timing engine annotated only 263 of the top's 52,944 pins from a SAIF
that named nets alone, because it takes SAIF counts by cell pin. After the
counts were copied onto the pins, 100% of the pins were annotated.

3. Calibration
==============

The estimate of ``u_trx_n0`` is compared with the partition's sign-off
power check of release 1.1 in the table below, in mW.

.. table::

   =============  ========  ======  ========  ======  ===========
   Kind           Sign-off  Placed  Sign-off  Tree    Sign-off
                            (3)     / placed  (4)     / tree
   =============  ========  ======  ========  ======  ===========
   Clock          4.730     0.564   8.39      4.936   0.96
   Sequential     9.800     6.255   1.57      6.181   1.59
   Combinational  3.161     3.010   1.05      3.153   1.00
   Macro          12.741    12.746  1.00      12.749  1.00
   Total          30.432    22.575  1.35      27.018  1.13
   =============  ========  ======  ========  ======  ===========

The top's own logic (without the four partitions) is compared with the
sign-off power check of release 1.1's top in the table below, in mW.

.. table::

   =============  ========  ======  ========  =====  ===========
   Kind           Sign-off  Placed  Sign-off  Tree   Sign-off
                            (3)     / placed  (4)    / tree
   =============  ========  ======  ========  =====  ===========
   Clock          3.968     0.746   5.32      4.170  0.95
   Sequential     5.261     2.949   1.78      2.890  1.82
   Combinational  0.104     0.055   1.89      0.072  1.44
   Macro          0.002     0.008   0.25      0.008  0.25
   Total          9.335     3.759   2.48      7.141  1.31
   =============  ========  ======  ========  =====  ===========

(3) placed database, ideal clocks. (4) clock-tree database, propagated
clocks.

Counted as sign-off counts it, with four times ``u_trx_n0``, the top comes
to 94.06 mW on the placed databases and 115.21 mW on the clock-tree
databases, against 131.06 mW at sign-off. With the factors applied it
comes to 131.17 and 131.20 mW, which only shows that the factors are
applied as fitted.

The SRAMs agree within 0.1% and the combinational logic within 5%. The
placed database misses most of the clock power, because the ideal
clock net of the placed design is driven by the port and no cell is
charged for it. The clock-tree database gives the clock within 5%. The
registers come out 1.8 times lower than at sign-off at both stages,
although their pin activity is the same. For example, register
``u_jb0.a_addr[0]`` toggles its output 1,412 times and its clock pin
2,920 times in both runs. The difference therefore lies in the power
calculation (pin slews and loads of the placed estimate), not in the
activity. The factors in the last columns are applied by
``scripts/power_summary.py`` in rows marked as calibrated. The macro row
holds the jitter buffers' SRAMs alone, 8 uW against 2 uW, and its factor
is given for completeness.

4. Run times
============

The run times on one thread are listed in the table below.

.. table::

   ==================================================  ==========
   Step                                                Wall time
   ==================================================  ==========
   Top netlist, RTL partitions: build and workload     9 min 21 s
   Counts onto pins, top                               under 1 s
   Power session, top, placed or clock-tree database   3 s
   Partition netlist in place of ``u_trx_n0``: build   34 min 20 s
   and workload
   Counts onto pins and power session, partition       6 s
   ==================================================  ==========

Both activity runs ended with ``BENCH PASS``.

5. Not done
===========

The run with all four partition instances as netlists, which gives the
figures of ``u_trx_n1``, ``u_trx_c0`` and ``u_trx_c1`` beside ``u_trx_n0``,
was stopped unfinished after 27 minutes, so the four instances' own
estimates (review finding P3) are still open. The factors were fitted on
release 1.1 alone and are not yet checked on a second design. The cause of
the registers' difference was not traced further than the activity, which
matches.
