.. ----------------------------------------------------------------------------
.. r25_release_3_1_1.rst    Release 3.1.1: edge rails 5 um apart
.. ----------------------------------------------------------------------------

=========================================
Run 25: Release 3.1.1, Edge Rails Apart
=========================================

1. Finding
==========

Release 3.1's top broke layout rule TM2.bR at its two pairs of TopMetal2
edge rails: 7 um rails 2 um apart over the whole south edge and the north
edge up to the keep-out, where the rule asks 5 um beside a line wider than
5 um over a run of more than 50 um. The runs below were made on this
machine.

- The kit's TopMetal2 table (``run_drc.py --table=topmetal2``, recommended
  rules on, which its log confirms with ``Executing rule TM2.bR``) on
  release 3.1's top, rebuilt here with ``make final-itacare THREADS=8``
  (routed DEF ``4d0511b911b6d021``, as in run 24): no marker, in deep mode
  (38 s) and in flat mode (6 min 44 s).
- The same rule written with KLayout's ``transparent`` option
  (``signoff/topmetal2_wide_space.drc``) on the same GDS: two gaps, each
  reported from both sides, 6 s.
- ``signoff run signoff/itacare.toml --only drc`` with that deck added, on
  the same build:

::

    FAIL  drc          3 of 5 items passed, 138 s
            fail own/topmetal2_wide_space/TM2.bR: 2 of 'Min. space beside a TopMetal2 line wider than
            5.0 um, over a run of more than 50.0 um: 5.0 um' at (1508.08, 2262.33) in itacare,
            (1708.08, 14.91) in itacare
            error run: macro.report: there is no file build/signoff/trx/report.json

The fifth item failed because that folder held no full run of the
partition; the run was made to see the deck's item fail, and the
partition's checks are those of the release runs.

2. Part a: the Grid Drawn 5 um Apart
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
``5fe4852`` (power grid drawing each pair 5 um apart, both rails moved
1.5 um), empty build, empty HOME, 21:33 to 22:43 UTC. Every step passed
but the top's sign-off, which failed its record check alone:

::

    SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL itacare (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.6132e+06, recorded as 1.4809e+06 (within 2.96e+04)

The grid differs at placement from release 3.1's only in the two rails and
their TopVia2 vias (the SPECIALNETS of ``3_place.def`` compared line by
line), yet global placement ended elsewhere. Its log first differs at
iteration 180, in the seventh digit of the HPWL; at iteration 220 the
routing estimate read 7.176 of the target for the top 1% against 7.238 in
release 3.1, and the step back that release 3.1 took after the cells
swelled was not taken. The final HPWL rose from 998,431 to
1,144,653 um. The top's figures against run 24:

.. table::

   ==============================  ==============  ==============
   Figure                          Run 24          Run 25 part a
   ==============================  ==============  ==============
   Wire length                     1.481e6 um      1.613e6 um
   Top cell area                   409,031 um2     401,360 um2
   Top setup, ``func160``          +0.238 ns       +0.196 ns
   Top hold                        +0.157 ns       +0.067 ns
   Flat hold, scan modes           +0.079 ns       +0.014 ns
   Top power, 140 / 160 MHz        99.02 /         98.81 /
                                   113.03 mW       112.79 mW
   Top drop, own level             0.45%           0.45%
   Spares, top                     2.14%, 120.1    2.18%, 120.3
                                   um              um
   ==============================  ==============  ==============

The layout met every limit, but with less margin and a record to renew.
The grid went back to release 3.1's, and the rails are now moved apart on
the routed database (part b).

3. Part b: Release Run
======================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
``06a0a4b`` with an empty build and an empty HOME, 22:51:06 to 00:03:42
UTC (73 minutes; the landing checks ran beside it at a lower priority).
The stage ``flow/itacare/rail_gap.tcl`` printed:

::

    Rail gap: south rails 2.000 um apart; VSS moves -3.000 um
    Rail gap: north rails 2.000 um apart; VDD moves 3.000 um
    Rail gap: south VSS rail now 3.910 to 10.910 um, with 57 TopVia2 vias and 3 taps
    Rail gap: north VDD rail now 2266.330 to 2273.330 um, with 50 TopVia2 vias and 3 taps

The summary:

::

    SIGNOFF PASS trx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS itacare: 32 passed; not applicable: frozen, rebuilt
    FLAT func160  slow  setup_wns    0.033 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func     slow  setup_wns    0.925 setup_tns     0.000 hold_wns    0.224 hold_tns     0.000
    FLAT func     fast  setup_wns    2.783 setup_tns     0.000 hold_wns    0.087 hold_tns     0.000
    FLAT shift    fast  setup_wns   19.182 setup_tns     0.000 hold_wns    0.079 hold_tns     0.000
    FLATDROP PASS VDD 0.59% VSS 0.59% (limit 2.00%)
    FLATDROP160 PASS VDD 0.68% VSS 0.68% (limit 2.00%)
    POWER func     trx   23.84 mW  itacare   99.02 mW  partitions counted at 23.84 mW each
    POWER func160  trx   27.22 mW  itacare  113.03 mW  partitions counted at 27.22 mW each

The top's DRC check, from its report:

::

    PASS  drc          4 of 4 items passed, 2211 s
      own/topmetal2_wide_space  pass  1 rules ran
      gds/wires                 pass  0 shapes of the database are missing from the GDS
      gds/cells                 pass  0 cells differ between the GDS and the database
      deck                      pass  ran 590 KLayout rules, density

Every step passed:

::

    PASS  setup          22:51:06      1 s  exit 0
    PASS  partition      22:51:07     86 s  exit 0
    PASS  trx-signoff    22:52:33   1886 s  exit 0
    PASS  trx-spares     22:52:33      2 s  exit 0
    PASS  trx-scan       22:52:33     27 s  exit 0
    PASS  trx-reset      22:52:33      1 s  exit 0
    PASS  top-layout     22:52:33    109 s  exit 0
    PASS  top-spares     22:54:22      2 s  exit 0
    PASS  top-scan       22:54:22     17 s  exit 0
    PASS  top-reset      22:54:22      1 s  exit 0
    PASS  top-floorplan  22:54:22      8 s  exit 0
    PASS  top-taps       22:54:22      0 s  exit 0
    PASS  top-unreset    22:54:22      0 s  exit 0
    PASS  flat-timing    22:54:22     26 s  exit 0
    PASS  top-signoff    23:23:59   2382 s  exit 0
    PASS  top-power      23:23:59    167 s  exit 0
    PASS  flat-drop      23:26:46     13 s  exit 0
    PASS  trx-power160   22:52:33    585 s  exit 0
    PASS  top-power160   23:02:18    155 s  exit 0
    PASS  flat-drop160   23:04:53     11 s  exit 0

The record check passed at both levels (17 of 17 and 18 of 18 items). The
partition's routed DEF equals run 24's by checksum (``e5c1ee28ea12e703``).
The top's (``070f20498ac21786``) has the COMPONENTS and NETS of run 24's,
and its ``5_route.odb`` is the same file; its SPECIALNETS differ in the two
outer rails and 107 TopVia2 vias, and its PINS in the six taps on those
rails. A build of the same layout sources at eight threads in another
folder gave the same top DEF.

4. Figures
==========

Against release 3.1 (run 24), only the drops changed:

.. table::

   ================================  =====================  =====================
   Figure                            Release 3.1 (run 24)   Release 3.1.1 (run 25)
   ================================  =====================  =====================
   Partition setup, func / func160   +0.539 / +0.016 ns     same
   Partition hold                    +0.074 ns              same
   Top setup, func / func160         +1.130 / +0.238 ns     same
   Top hold                          +0.157 ns              same
   Flat setup func160, hold fast     +0.033, +0.087 ns      same
   Flat hold, scan modes             +0.079 ns              same
   Power, 140 MHz                    23.84 / 99.02 mW       same
   Power, 160 MHz                    27.22 / 113.03 mW      same
   Top drop, own level               0.45%                  0.447% (VSS), 0.445% (VDD)
   Partition drop, own level         0.075%                 same
   Flat drop, 140 MHz                0.59% / 0.59%          same
   Flat drop, 160 MHz                0.67% / 0.68%          0.68% / 0.68%
   Spares                            2.14%, 120.1 um;       same
                                     2.09%, 117.2 um
   Cell area, wire length            409,031 um2, 1.481e6   same
   ================================  =====================  =====================

The tap currents moved by 0.04 mA at most (integration notes, section 6).

5. Pictures
===========

``make edge-pictures`` drew both rail pairs around their middle taps, with
the top metals shown, from release 3.1's routed DEF and from run 25 part
b's. TopMetal2 is pink, TopMetal1 cyan.

.. image:: images/itacare_edge_3_1_south.png

*Release 3.1, south edge at x = 1,638 to 1,778 um: the rails 2 um apart.*

.. image:: images/itacare_edge_3_1_1_south.png

*Release 3.1.1, the same box: the VSS rail 3 um lower, 5 um from VDD.*

.. image:: images/itacare_edge_3_1_1_north.png

*Release 3.1.1, north edge at x = 1,438 to 1,578 um: the VDD rail 3 um
higher.*

The whole top is drawn as in run 23 (``images/itacare_final_3_1.png``);
that picture leaves the two top metals out, so it does not change.

6. Views and Landing Checks
===========================

``make views``, ``make views-check`` and ``make integration-figures`` ran
on part b's build in 71 s. ``VIEWS PASS 162 port groups agree with
sign-off within 2% of their clock period``. The integration notes' tap and
flat drop tables were taken from its output; its other tables equal those
of run 24.

``.ci/run`` on a clean clone of ``06a0a4b`` with an empty HOME, at a lower
priority beside part b, exited 0 in 58 minutes: 251 passed, 9 expected
failures, 4 runs marked long left out. The ten new cases of
``tests/scripts/test_topmetal2_wide_space.py`` are among the passes.
On ``48aabee``, the documents of this release added, ``.ci/run`` on a clean
clone with an empty HOME, alone on the machine, exited 0 in 37 minutes with
the same counts.

7. Not Run
==========

- ``make long-tests`` was not run on this release; no RTL or test of the
  frame alignment changed since run 24.
- The kit's extra rules were not run on the top, which the sign-off leaves
  out of a release of over 10,000 cells.
- Only TM2.bR was looked for among the kit's rules that its deck does not
  find; no other rule of the deck was written again.
