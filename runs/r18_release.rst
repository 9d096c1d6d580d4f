.. ----------------------------------------------------------------------------
.. r18_release.rst    Release 2.0.1 run on a clean checkout
.. ----------------------------------------------------------------------------

=========================
Run 18: Release 2.0.1 Run
=========================

1. Runs
=======

Release 2.0.1 puts the top's die back at 3:2 (specification, section 5.2)
and runs ``make signoff`` with its steps side by side. The run took three
parts.

.. table::

   ====  ==============================================================  ==========================================
   Part  Command and build                                               Result
   ====  ==============================================================  ==========================================
   a     ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean   Every step passed but the top's sign-off,
         clone of commit ``27d49db`` with an empty build                 which failed its record check alone
   b     ``signoff run signoff/itacare.toml --record --only lock,        All 14 checks pass; the top's rows of
         design,bench,size,placement,routing,slack,electrical,power,     ``runs/signoff.csv`` renewed (commit
         ir,grid,sdc,constrained,exceptions`` on the build of part a     ``8d14c53``)
   c     ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean   ``SIGNOFF PASS`` at both levels, every
         clone of commit ``8d14c53`` with an empty build                 step passed, summary reached
   ====  ==============================================================  ==========================================

Part a rebuilt the top on the 3:2 die. Its cell area came out 2.7% above
the figure recorded in run 16, beyond the record check's 2% bar, so the
top's sign-off failed there alone:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 3.5203e+05, recorded as 3.4263e+05 (within 6.85e+03)
    SIGNOFF FAIL itacare (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The growth is in buffers that the flow's repair adds: fanout buffers
(+2,856 um2), hold delay cells (+1,987 um2), the clock tree (+1,882 um2),
slew buffers (+1,825 um2) and rebuffering (+771 um2), with the southwest
region's rows at 50.8% against 32.9% before. Power rose by 0.13 mW.
Part b recorded the top's figures from the same layout in a run of its
own, and part c, on the commit that holds them, is the release run that
judged them. Commits ``27d49db`` and ``8d14c53`` differ in the recorded
figures, the ECO scripts and their tests, the ECO stage's recipe and two
documents, none of them an input of a layout, and the routed DEFs of both
levels in parts a and c are byte for byte equal. The partition's routed DEF is byte for byte that of
release 2.0. The landing checks ran beside part a on another clone of
``27d49db`` and beside part c on another clone of ``8d14c53``.

2. Steps
========

``make signoff`` ran setup and the partition's layout first, then the
steps below side by side, each with its thread count pinned: eight cores
for the two sign-off runs and four threads for the rest. The table gives
each step's start and time in part c, with part a's time beside it, from
``build/signoff/steps``. Part c took 124 minutes 50 seconds from the start
to the summary, against 128 minutes 25 seconds for part a, which ran
beside the landing checks and the record run. Run 17, whose steps ran one
after another, reached the top's verdict after 123 minutes and had the top's
project checks and the flat drop still to run.

.. table::

   =============  ==================  ========  ===========  ===========
   Step           Runs beside         Start     Part c (s)   Part a (s)
   =============  ==================  ========  ===========  ===========
   setup          --                  03:16:50  6            3
   partition      --                  03:16:56  244          191
   trx-signoff    top's layout        03:21:00  4,043        3,685
                  and checks
   trx-spares     trx-signoff         03:21:00  7            6
   trx-scan       trx-signoff         03:21:00  132          65
   trx-reset      trx-signoff         03:21:00  2            1
   top-layout     trx-signoff         03:21:00  292          189
   top-spares     trx-signoff         03:25:52  4            7
   top-scan       trx-signoff         03:25:52  39           86
   top-reset      trx-signoff         03:25:52  4            4
   top-floorplan  trx-signoff         03:25:52  19           29
   top-taps       trx-signoff         03:25:52  0            1
   top-unreset    trx-signoff         03:25:52  1            1
   flat-timing    trx-signoff         03:25:52  60           107
   top-signoff    top-power,          04:28:23  3,196        3,825
                  flat-drop
   top-power      top-signoff         04:28:23  220          186
   flat-drop      top-signoff         04:32:03  15           14
   =============  ==================  ========  ===========  ===========

The partition's sign-off and the top's are the path: 67 and 53 minutes in
part c. The top's DRC took 2,921 s of its run. The flat drop, which run 17
had left out with a time-out of an hour, took 15 s on the place-and-route
tool's solver.

3. Verdicts and Figures
=======================

The summary of part c:

::

    SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
    FLAT func     slow  setup_wns    0.396 setup_tns     0.000 hold_wns    0.217 hold_tns     0.000
    FLAT func     fast  setup_wns    2.598 setup_tns     0.000 hold_wns    0.099 hold_tns     0.000
    FLAT shift    fast  setup_wns   19.064 setup_tns     0.000 hold_wns    0.082 hold_tns     0.000
    FLATDROP PASS VDD 0.60% VSS 0.61% (limit 2.00%)

Each level's record check passed (17 of 17 and 18 of 18), and the top's
DRC 3 of 3. Every project check passed: spare distance, scan flush and
four-state reset at both levels, and at the top the floorplan check
(``PASS  outline  3416.16 x 2277.24 um, 1.5001:1, within 0.42 um of
1.5:1``), supply taps, unreset host registers, flat timing and the flat
drop. The figures of part c are below; those of part a are equal.

.. table::

   ====================================  ==================  ==================
   Figure                                Partition           Top
   ====================================  ==================  ==================
   Power, workload                       23.96 mW            99.28 mW
   Setup slack, slow, every mode         +0.379 ns           +0.687 ns
   Hold slack, fast, every mode          +0.061 ns           +0.162 ns
   Die                                   1,473,157 um2       7,779,416 um2
   Cells synthesized                     20,941              11,578
   Cell area                             502,527 um2         352,032 um2
   Spare area, worst distance            2.08%, 116.8 um     2.11%, 126.6 um
   Scan chains                           5 x 906 to 907      4 x 693 to 694
   Outputs known after reset             8 groups            32 groups
   Static drop, own level                0.056%              0.45%
   Coverage, lines and branches          97.96%, 96.61%      98.20%, 96.66%
   Mutants, all and control              28 of 30, 15 of 20  28 of 30, 18 of 20
   ====================================  ==================  ==================

Against release 2.0 (run 17) the top's setup slack fell from +0.735 to
+0.687 ns and its hold rose from +0.151 to +0.162 ns. Flat timing is
bound by paths inside the partition, so it is unchanged (+0.396 ns).

4. Layouts
==========

.. image:: images/itacare_final_2_0_1.png

The top on its 3:2 die. The west column (``u_trx_n0`` above ``u_trx_n1``)
stands 121.38 um below the north edge, and the southwest region below it
is 289.80 um high. The partition's layout is release 2.0's
(``images/trx_final_2_0.png``, byte for byte the same DEF).

5. Hand-off Views
=================

``make views`` and ``make views-check`` ran on part c's build after its
summary (11 s and 60 s). The views hold the filled GDS, the abstract, the
pin list, the netlist, each corner's sign-off parasitics, a timing model
for each corner and a self-contained SDC for each mode and corner.

::

    VIEWS PASS 123 port groups agree with sign-off within 2% of their clock period

6. Not Run
==========

Every step of ``make signoff`` ran in part c, and the views were built and
read back on its build. Not run:

* A drop analysis with the SRAMs' internal grids. The drop figures take
  the SRAMs at their pins, with their Liberty power.
* The ECO stage with the ECO scripts as mended in this release.
* The top's power and the flat drop read from the full sign-off run. The
  flat drop read the top's power from the power-only run beside it, whose
  figure (99.28 mW) equals the full run's.
