.. ----------------------------------------------------------------------------
.. r16_power_signoff.rst    Release 2.0 recorded figures and four-instance estimate
.. ----------------------------------------------------------------------------

=====================================
Run 16: Release 2.0 Recorded Figures
=====================================

1. Runs
=======

Run 16 wrote the figures of ``runs/signoff.csv`` for release 2.0, since
the power figures move by design and the record check of the release run
compares with them. It has three parts.

.. table::

   ====  ========================================================  ==========================================
   Part  Command and build                                         Result
   ====  ========================================================  ==========================================
   a     ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the  Partition: ``SIGNOFF PASS``, 30 checks
         development build of commit ``3b1f36a``                   (record written, not compared). Top:
                                                                   stopped, see section 3
   b     ``signoff run signoff/itacare.toml --record --only        All 13 checks pass
         lock,design,bench,size,placement,routing,slack,
         electrical,power,ir,grid,sdc,constrained,exceptions``
         on the top of commit ``011fa34`` in a build of its own
   c     ``signoff run signoff/itacare.toml --record --only        Pass, 99.15 mW with each partition at
         power`` on the same build, with the partition's GDS of    23.96 mW
         part a
   ====  ========================================================  ==========================================

The partition's design is the same at both commits, and its DEF came out
byte for byte equal in both builds. Its GDS differs only in the merge's
stamps, and the sign-off command counts a partition's own power at the top
only when the partition run's inputs match, so part c ran with part a's
GDS in place. The partition's part of a took 63 minutes, and part b 11
minutes.

.. table::

   =========  =========  =========  =========  =========  ============  ===========
   Level      Power      Setup      Hold       Die        Cell area     Synthesized
                                                                        cells
   =========  =========  =========  =========  =========  ============  ===========
   trx        23.96 mW   +0.379 ns  +0.061 ns  1.473 mm2  502,527 um2   20,941
   itacare    99.15 mW   +0.735 ns  +0.151 ns  7.818 mm2  342,631 um2   11,578
   =========  =========  =========  =========  =========  ============  ===========

2. Four Partitions
==================

``make power-estimate POWER_LEVEL=trx POWER_STAGE=4_cts`` ran once for
each partition instance on the partition's clock-tree database of commit
``3b1f36a``, with that instance's netlist in the RTL top and its own
activity from the bench's ``workload`` run (about 35 minutes each).

.. table::

   ====================  =====  ==========  =============  =====  =====
   Instance              Clock  Sequential  Combinational  SRAMs  Total
   ====================  =====  ==========  =============  =====  =====
   ``u_trx_n0``          3.59   4.32        3.01           11.02  21.94
   ``u_trx_n1``          3.59   4.32        3.01           11.02  21.93
   ``u_trx_c0``          3.58   4.35        3.04           11.02  22.00
   ``u_trx_c1``          3.58   4.29        3.00           11.01  21.89
   ====================  =====  ==========  =============  =====  =====

The four lie within 0.5% of each other, so the top's count of ``u_trx_n0``
four times stands. Scaled by the kind factors of run 14, ``u_trx_n0`` reads
24.35 mW against the sign-off check's 23.96 mW.

3. Host Inputs
==============

The top of part a failed its slack check at one item of two modes:

::

    fail hold/shift/fast_1p32V_m40C: -0.017382 ns (at least 0), host_addr[13]
         to u_host.addr_in[13]$_DFF_P_/D; 11 of 6210 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.017382 ns (at least 0), ...

and its drop check could not run, because the supply points of the
configuration lay on no rail of the new die:

::

    error drop/VDD: power.sources: ['TopMetal2', 504.455, 2273.97] lies on no wire of VDD

In shift and capture the host inputs are timed from the core tree's mean
arrival, and the test clock balance sets the host tree to that mean. The
gated core tree of release 2.0 is deeper (3.03 ns against 2.82 ns at the
fast corner in test mode), and the host tree came out 0.56 ns after the
inputs' reference. Hold repair added three delay cells on each path and
still left it short after routing; its estimate at global route had read
the same paths 0.1 ns better. One fixed delay cell on each input gave
-0.119 ns, since the repair then took its own out. Three fixed cells on
each of the 40 host inputs with loads gave the figures of part b, with
every mode and corner met. The supply points were taken from
``scripts/supply_sources.py`` on the new top.

4. Not Run
==========

Part a was stopped in the top's DRC, after its mutants had passed, when
the fix of section 3 replaced the top; the top's coverage, gate
simulation, LVS, routing, equivalence and mutant checks passed on the top
before the fix. Part b left out the checks that record no figure. The
release run, run 17, runs everything on a clean checkout.
