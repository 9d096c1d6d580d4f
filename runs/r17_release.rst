.. ----------------------------------------------------------------------------
.. r17_release.rst    Release 2.0 run on a clean checkout
.. ----------------------------------------------------------------------------

=========================
Run 17: Release 2.0 Run
=========================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit ``a24a3de`` with an empty build folder.
It rebuilt both levels from the RTL to the filled GDS, ran the sign-off
command at both levels under the release bars, with the record check
against the figures that run 16 wrote, and then every project check. The
landing checks ran beside it on another clone of the same commit. The partition's part took 58 minutes from the start. The top's verdict
came 123 minutes in, and the run was stopped then, at the session's
landing limit, while the project checks after it ran.

2. Verdicts
===========

The partition gave ``SIGNOFF PASS trx: 31 passed; not applicable: frozen,
rebuilt, levels`` under ``--release``, with the record check 17 of 17,
and its project checks (spare distance, scan flush, four-state reset)
passed. The top gave ``SIGNOFF PASS itacare: 32 passed; not applicable:
frozen, rebuilt`` under ``--release``, with the record check 18 of 18 and
DRC 3 of 3 (3,404 s). The project
checks of the top were run by hand on the same build while its sign-off
ran: spare distance, scan flush, floorplan, supply taps, unreset host
registers and ``make flat-timing`` passed. Its four-state reset check and
``make flat-drop`` were not run on this build.

3. Figures
==========

The figures are equal to those that run 16 recorded; the routed DEFs of
both levels are byte for byte those of run 16's builds.

.. table::

   ====================================  ==================  ==================
   Figure                                Partition           Top
   ====================================  ==================  ==================
   Power, workload                       23.96 mW            99.15 mW
   Setup slack, slow, every mode         +0.379 ns           +0.735 ns
   Hold slack, fast, every mode          +0.061 ns           +0.151 ns
   Die                                   1,473,157 um2       7,818,160 um2
   Cells synthesized                     20,941              11,578
   Cell area                             502,527 um2         342,631 um2
   Spare area, worst distance            2.08%, 116.8 um     2.16%, 123.4 um
   Scan chains                           5 x 906 to 907      4 x 693 to 694
   Static drop                           0.056%              0.45%
   Coverage, lines and branches          97.96%, 96.61%      passed (not read)
   Mutants, all and control              28 of 30, 15 of 20  passed, 4 survivors
   ====================================  ==================  ==================

Across both levels (``make flat-timing``): functional setup +0.396 ns at
the slow corner, hold +0.099 ns at the fast corner, every mode met.

4. Layouts
==========

.. image:: images/trx_final_2_0.png

.. image:: images/itacare_final_2_0.png

The partition (top picture) keeps its SRAMs along its north and south
edges; the top (bottom picture) places the four partitions in two columns,
with the northeast and southwest regions at the ends of the columns and the
keep-out at the northeast corner.

5. Not Run
==========

The hand-off views were built and read back on the build of run 16, whose
layout inputs equal this run's, and not on this run's build. The top's four-state
reset check and the flat drop were not run on this build.
