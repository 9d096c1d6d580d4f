.. ----------------------------------------------------------------------------
.. table.rst    Implementation runs and their figures
.. ----------------------------------------------------------------------------

==========
Runs Table
==========

Each run that decided something has a record in this folder. The table
below gives the stage it reached and its main figures. Slack is in ns at
the slow corner for setup and at the fast corner for hold, overflow is in
global-routing tracks, and area is that of the standard cells without fill
and decap.

.. table::

   ===  =======  =============  =========  =========  ========  ========  ================  ========
   Run  Level    Stage reached  Setup WNS  Setup TNS  Hold WNS  Overflow  DRC markers       Area um2
   ===  =======  =============  =========  =========  ========  ========  ================  ========
   01   trx      synthesis      -1.12      --         --        --        --                383,594
   02   trx      filled GDS     0.541      0.000      0.070     1         0 router, 3 deck  505,463
   03   trx      filled GDS     0.541      0.000      0.070     1         19 to 1 density   505,463
   04   itacare  global route   1.060      0.000      -0.005    5,386     --                289,774
   06   trx      filled GDS     0.250      0.000      0.094     9         --                500,900
   06   itacare  filled GDS     1.101      0.000      -0.016    1         0 router          331,573
   07   trx      sign-off       0.144      0.000      0.066     9         0 deck            500,900
   07   itacare  sign-off       1.083      0.000      0.112     0         0 deck            333,077
   08   trx      filled GDS     0.602      0.000      0.099     9         12 deck (TV1.b)   502,727
   08   itacare  filled GDS     0.694      0.000      -0.091    --        --                332,146
   09   trx      sign-off       0.463      0.000      0.061     9         0 deck            504,821
   09   itacare  sign-off       1.071      0.000      0.065     0         0 deck            344,819
   10   trx      release        0.463      0.000      0.061     9         0 deck            504,821
   10   itacare  release        1.071      0.000      0.065     0         0 deck            344,819
   12   itacare  ECO, step h    0.483      0.000      0.066     --        0 router          344,819
   13   trx      release        0.463      0.000      0.061     9         0 deck            504,821
   13   itacare  release        1.071      0.000      0.065     0         0 deck            344,819
   13   ECO top  sign-off       0.483      0.000      0.064     --        0 deck            344,819
   15   trx      filled GDS A   0.402      0.000      0.073     --        --                --
   15   trx      filled GDS C   0.516      0.000      0.065     --        --                --
   15   trx      filled GDS M1  0.503      0.000      0.046     --        --                --
   15   itacare  filled GDS M1  0.560      0.000      0.004     --        --                --
   16   trx      sign-off       0.379      0.000      0.061     --        0 deck            502,527
   16   itacare  sign-off b     0.735      0.000      0.151     --        --                342,631
   18   trx      sign-off       0.379      0.000      0.061     --        0 deck            502,527
   18   itacare  sign-off c     0.687      0.000      0.162     --        0 deck            352,032
   19   itacare  timing check   0.793      0.000      -0.017    3         0 router          344,099
   20   trx      endpoints      -0.496     --         --        --        --                502,527
   20   itacare  endpoints      -0.201     --         --        --        --                352,032
   21   trx      sign-off       0.183      0.000      0.053     --        0 deck            503,331
   21   itacare  sign-off       0.106      0.000      0.149     --        0 deck            355,927
   22   trx      sign-off       0.183      0.000      0.053     --        0 deck            503,331
   22   itacare  sign-off       0.106      0.000      0.149     --        0 deck            355,927
   23a  trx      slack check    -0.200     -1.663     0.076     --        --                507,237
   23b  trx      slack check    -0.108     -0.259     0.068     --        --                --
   23c  trx      slack check    -0.007     -0.018     0.059     --        --                --
   23d  trx      slack check    0.016      0.000      0.074     --        --                506,564
   23e  trx      slack check    -0.094     -1.793     0.066     --        --                505,991
   23f  itacare  slack check    0.116      0.000      -0.207    --        --                406,368
   23g  itacare  slack check    0.021      0.000      0.103     --        --                --
   23h  itacare  slack check    0.238      0.000      0.157     --        --                408,944
   23j  trx      sign-off       0.016      0.000      0.074     --        0 deck            506,564
   23j  itacare  sign-off       0.238      0.000      0.157     --        0 deck            409,031
   24   trx      sign-off       0.016      0.000      0.074     --        0 deck            506,564
   24   itacare  sign-off       0.238      0.000      0.157     --        0 deck            409,031
   25a  itacare  sign-off       0.196      0.000      0.067     --        0 deck, 0 own     401,360
   25b  trx      sign-off       0.016      0.000      0.074     --        0 deck            506,564
   25b  itacare  sign-off       0.238      0.000      0.157     --        0 deck, 0 own     409,031
   ===  =======  =============  =========  =========  ========  ========  ================  ========

Run 01 slack is the synthesis estimate with ideal clocks, and its area
leaves out the SRAMs. Runs 02 and 03 give the sign-off command's slack on
extracted parasitics. The deck's markers are TopMetal2 density (run 03)
and two inside the SRAMs that its deep mode alone reports (run 02). Run 04 gives the flow's slack on global-route parasitics, with
``scan_en`` and ``test_mode`` free. Run 06 gives the flow's slack on
extracted parasitics, with the scan clock included at the top. Run 07 gives
the sign-off command's slack over every mode and corner of each level.
Run 08 gives the flow's slack of the first layouts at the 52% outline (the
top's hold, with the scan clock included, was met at sign-off), and its
deck markers are the partition's TopVia1 spacing beside an SRAM edge. Run 09
gives the sign-off command's slack of the rebuilt layouts, and run 10 that of
the release runs under ``--release``, on the same layouts. Run 12 gives the
ECO stage's last step as ``signoff run --only frozen,slack,electrical``
judged it in a working build, and run 13 the release 1.1 run: the partition
and the release top under ``--release`` again, and the ECO top (release
1.1, same cells and cell area as the release top) by the whole sign-off
command with ``--record``; later runs of the ECO level on the same build
passed without flags and under ``--release``. Runs 15 and 16 give the
sign-off command's slack of the release 2.0 layouts (run 15 by ``--only
slack``, layouts A, C and M1 as its record names them; run 16 with
``--record``, the top by its part b), and run 17 that of the release run.
Run 18 gives the release 2.0.1 run, the top by its part c on the 3:2 die.
Run 19 gives the sign-off command's slack (``--only timing``) of the top
rebuilt without its host delay cells, with the flow's overflow, router
markers and cell area. Run 20 gives the worst failing setup endpoint of release
2.0.1's routed layouts timed at 6.25 ns with the flow's extraction, with
release 2.0.1's cell areas. Run 21 gives the sign-off command's slack of
release 3.0's layouts over every mode, ``func160`` included, whose setup
slack is the worst (part b for the partition, part a for the top, on the
same layouts). Run 22 gives the release 3.0 run under ``--release`` on
the same layouts. Run 23 gives the sign-off command's slack check of each
layout trial after the port fault mends (parts a to h, area after global
routing where it was kept), and the recording sign-off run (part j). Run 24
gives the release 3.1 run under ``--release`` on the same layouts. Run 25
gives the release runs under ``--release`` of the top with its edge rails
5 um apart: part a with the power grid drawn so (failed its record check
on a new placement), part b with the rails moved apart on release 3.1's
routed top (release 3.1.1); "own" counts the markers of the project's own
deck for TM2.bR.
